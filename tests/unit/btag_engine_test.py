#!/usr/bin/env python3
# Cone engine unit test against the reference model

import argparse
import collections
import math
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import btag_model as model  # noqa: E402

OP_CYCLE = 0
OP_RING = 1
OP_RESET = 2
OP_IDLE = 3

RING_WRITE = 1
RING_READ = 2

RADIUS2_ADDRESS = 0x0000
DISPLACED_MIN_ADDRESS = 0x0001
RADIUS2_DEFAULT = 68121
DISPLACED_MIN_DEFAULT = 48

SETS = 4
LATENCY = 4

RTL_FILES = [
    "btag_engine.v",
    "engine_config.v",
    "engine_cone_sets.v",
    "engine_cone_test.v",
    "engine_sorted_list.v",
    "ring_node.v",
    "ring_frame.v",
    "ring_access.v",
    "reset_sync.v",
    "sync_bit.v",
    "clock_gate.v",
]


def configured_cones():
    text = open(os.path.join(ROOT, "rtl", "btag_config.vh")).read()
    return int(re.search(r"CONES_PER_ENGINE\s*=\s*(\d+)", text).group(1))


class Engine:
    """Cycle-level expectation of one engine: cone sets, active set, configuration and results."""

    def __init__(self, cones):
        self.cones = cones
        self.reset()

    def reset(self):
        self.sets = [[None] * self.cones for _ in range(SETS)]
        self.active = 0
        self.tracks = []
        self.view = None
        self.radius2 = RADIUS2_DEFAULT
        self.displaced_min = DISPLACED_MIN_DEFAULT

    def results(self):
        word = 0
        displaced = 0
        for slot in range(self.cones):
            result = model.slot_results(self.tracks, self.view[slot], self.radius2 & 0x7FFFF,
                                        model.signed(self.displaced_min, 12))
            word |= (result["L"] & 0xFFFF) << (21 * slot) | result["N"] << (21 * slot + 16)
            displaced = max(displaced, result["D"])
        return word | displaced << (21 * self.cones)

    def cycle(self, entry, load):
        """Take one edge's entry word (or None) and load (set, slot mask, cone bus) (or None)."""
        result = None
        if entry is not None:
            view = list(self.sets[self.active])
            if self.view is None:
                self.view = view
            assert view == self.view, "a load changed the active set during its event"
            track = model.decode_entry(entry)
            self.tracks.append(track)
            if track["last"]:
                result = self.results()
                self.sets[self.active] = [None] * self.cones
                self.active = (self.active + 1) % SETS
                self.tracks = []
                self.view = None
        if load is not None:
            target_set, mask, bus = load
            for slot in range(self.cones):
                if mask >> slot & 1:
                    cone = bus >> (24 * slot) & 0xFFFFFF
                    self.sets[target_set][slot] = (cone & 0xFFF, model.signed(cone >> 12, 12))
        return result

    def ring(self, command, address, data):
        """Expected data bytes 4 to 7 of the reply."""
        if command == RING_WRITE:
            if address == RADIUS2_ADDRESS:
                self.radius2 = data & 0x7FFFF
            elif address == DISPLACED_MIN_ADDRESS:
                self.displaced_min = data & 0xFFF
            return data
        if address == RADIUS2_ADDRESS:
            return self.radius2
        if address == DISPLACED_MIN_ADDRESS:
            return self.displaced_min
        return 0


class Stimulus:
    def __init__(self, seed, cones):
        self.random = random.Random(seed)
        self.cones = cones
        self.engine = Engine(cones)
        self.lines = []
        self.expected = {}
        self.replies = {}
        self.table = {}
        self.new_table()

    # Lines of the stimulus file
    def add(self, opcode, *fields):
        fields = list(fields) + [0] * (6 - len(fields))
        self.lines.append("%d %s" % (opcode, " ".join("%x" % field for field in fields)))
        return len(self.lines)

    def idle(self, cycles):
        if cycles > 0:
            self.add(OP_IDLE, cycles)

    def reset(self, cycles=6):
        self.add(OP_RESET, cycles)
        self.engine.reset()
        self.idle(4)

    def ring(self, command, address, data=0):
        expected = self.engine.ring(command, address, data)
        line = self.add(OP_RING, command, address, data)
        self.replies[line] = (command, address, data, expected)

    def cycle(self, entry, load):
        noise = self.random.getrandbits(64)
        fields = [0, noise, 0, self.random.getrandbits(2), self.random.getrandbits(self.cones),
                  self.random.getrandbits(24 * self.cones)]
        if entry is not None:
            fields[0] = 1
            fields[1] = entry
        if load is not None:
            fields[2] = 1
            fields[3], fields[4], fields[5] = load
        line = self.add(OP_CYCLE, *fields)
        result = self.engine.cycle(entry, load)
        if result is not None:
            self.expected[line] = result

    # Tracks and events
    def new_table(self, high=False):
        for address in range(256):
            if high:
                self.table[address] = (4095 - self.random.randrange(4), 4095 - self.random.randrange(4))
            else:
                self.table[address] = (self.random.randrange(4096), self.random.randrange(4096))

    def track_word(self, phi, eta, sig, used=True, last=False):
        lp_pos, lp_neg = self.table[min(abs(sig) >> 2, 255)]
        return (phi & 0xFFF | (eta & 0xFFF) << 12 | (sig & 0xFFF) << 24 | lp_pos << 36 | lp_neg << 48
                | (model.ENTRY_LAST if last else 0) | (model.ENTRY_USED if used else 0))

    def end_word(self):
        return model.end_entry_word(self.random.random() < 0.3)

    def offset(self):
        mode = self.random.random()
        if mode < 0.45:
            return self.random.randint(-300, 300), self.random.randint(-300, 300)
        if mode < 0.65:
            edge = self.random.choice([-513, -512, -511, -510, 510, 511, 512, 513])
            other = self.random.randint(-60, 60)
            return (edge, other) if self.random.random() < 0.5 else (other, edge)
        if mode < 0.9:
            radius = math.sqrt(self.engine.radius2 & 0x7FFFF)
            angle = self.random.uniform(0, 2 * math.pi)
            return (round(radius * math.cos(angle)) + self.random.randint(-1, 1),
                    round(radius * math.sin(angle)) + self.random.randint(-1, 1))
        return self.random.randint(-1200, 1200), self.random.randint(-1200, 1200)

    def significance(self, ties):
        if ties:
            return self.random.choice([-700, -48, -3, 0, 3, 47, 48, 49, 500, 2047, -2047])
        return self.random.randint(-2047, 2047)

    def cone(self):
        phi = self.random.choice([self.random.randrange(4096), self.random.randrange(40), 4095 - self.random.randrange(40)])
        eta = self.random.choice([self.random.randint(-2048, 2047), -2048 + self.random.randrange(40),
                                  2047 - self.random.randrange(40)])
        return phi, eta

    def event(self, tracks=None, valid=0.75, ties=None, inside=0.8):
        cones = [self.cone() if self.random.random() < valid else None for _ in range(self.cones)]
        if tracks is None:
            tracks = self.random.choice([0, 0, 1, 1, 2, 3, 5, 8, 12, 17, 20, 25, 40])
        if ties is None:
            ties = self.random.random() < 0.5
        words = []
        loaded = [cone for cone in cones if cone is not None]
        for _ in range(tracks):
            if loaded and self.random.random() < inside:
                cone_phi, cone_eta = self.random.choice(loaded)
                dphi, deta = self.offset()
                phi = (cone_phi + dphi) % 4096
                eta = max(-2048, min(2047, cone_eta + deta))
            else:
                phi = self.random.randrange(4096)
                eta = self.random.randint(-2048, 2047)
            words.append(self.track_word(phi, eta, self.significance(ties), self.random.random() < 0.9))
        if words and self.random.random() < 0.5:
            words[-1] |= model.ENTRY_LAST
        else:
            words.append(self.end_word())
        return {"cones": cones, "entries": words}

    def crowded_event(self, tracks=40, sig=2000):
        """Many tracks in slot 0, all displaced, to fill the list and saturate D."""
        cone_phi, cone_eta = self.cone()
        cones = [(cone_phi, cone_eta)] + [None] * (self.cones - 1)
        words = []
        for _ in range(tracks):
            dphi = self.random.randint(-150, 150)
            deta = self.random.randint(-150, 150)
            value = sig if dphi >= 0 else -sig
            words.append(self.track_word((cone_phi + dphi) % 4096, max(-2048, min(2047, cone_eta + deta)), value))
        words[-1] |= model.ENTRY_LAST
        return {"cones": cones, "entries": words}

    def load_words(self, target_set, cones):
        """Loads of an event's cones, mostly all in one edge and sometimes split over several, with noise in
        the cone fields of the slots that a load leaves alone."""
        slots = [slot for slot, cone in enumerate(cones) if cone is not None]
        groups = []
        while slots:
            size = len(slots) if self.random.random() < 0.7 else self.random.randint(1, len(slots))
            groups.append(slots[:size])
            slots = slots[size:]
        loads = []
        for group in groups:
            mask = 0
            bus = self.random.getrandbits(24 * self.cones)
            for slot in group:
                mask |= 1 << slot
                bus &= ~(0xFFFFFF << (24 * slot))
                bus |= (cones[slot][0] | (cones[slot][1] & 0xFFF) << 12) << (24 * slot)
            loads.append((target_set, mask, bus))
        return loads

    # Schedule events the way the top does
    def traffic(self, events, entry_rate=0.85, load_rate=0.8):
        base = self.engine.active
        loads = []
        for index, event in enumerate(events):
            for load in self.load_words((base + index) % SETS, event["cones"]):
                loads.append((index, load))
        entries = [(index, word) for index, event in enumerate(events) for word in event["entries"]]
        last_edge = {}
        loads_left = collections.Counter(index for index, _ in loads)
        edge = 0
        while entries or loads:
            entry = None
            if entries and self.random.random() < entry_rate:
                index = entries[0][0]
                if loads_left[index] == 0:
                    entry = entries.pop(0)[1]
                    if entry & model.ENTRY_LAST:
                        last_edge[index] = edge
            load = None
            if loads and self.random.random() < load_rate:
                index = loads[0][0]
                if index < SETS or index - SETS in last_edge:
                    load = loads.pop(0)[1]
                    loads_left[index] -= 1
            self.cycle(entry, load)
            edge += 1


def build_stimulus(seed, cones, events):
    stimulus = Stimulus(seed, cones)
    generate = stimulus.random

    # Registers at their defaults, unlisted addresses
    stimulus.ring(RING_READ, RADIUS2_ADDRESS)
    stimulus.ring(RING_READ, DISPLACED_MIN_ADDRESS)
    stimulus.ring(RING_READ, 0x0002)
    stimulus.ring(RING_READ, 0x1000)

    # Random traffic at the defaults
    stimulus.traffic([stimulus.event() for _ in range(events)])
    stimulus.idle(6)

    # Back-to-back short events, every cycle busy
    stimulus.traffic([stimulus.event(tracks=generate.choice([0, 1])) for _ in range(events // 2)],
                     entry_rate=1.0, load_rate=1.0)
    stimulus.idle(6)

    # Full lists and saturated displaced counts
    stimulus.traffic([stimulus.crowded_event(), stimulus.event(tracks=20, inside=1.0, valid=1.0),
                      stimulus.crowded_event(tracks=33, sig=-1500)], entry_rate=1.0, load_rate=1.0)
    stimulus.idle(6)

    # Largest sums
    stimulus.new_table(high=True)
    stimulus.traffic([stimulus.crowded_event(tracks=20) for _ in range(3)])
    stimulus.new_table()
    stimulus.idle(6)

    # New radius and threshold, written whole and read back
    stimulus.ring(RING_WRITE, RADIUS2_ADDRESS, 0xFFF00000 | 300000)
    stimulus.ring(RING_WRITE, DISPLACED_MIN_ADDRESS, 0xABCDE000 | (-20 & 0xFFF))
    stimulus.ring(RING_WRITE, 0x0005, 0x12345678)
    stimulus.ring(RING_READ, RADIUS2_ADDRESS)
    stimulus.ring(RING_READ, DISPLACED_MIN_ADDRESS)
    stimulus.ring(RING_READ, 0x0005)
    stimulus.traffic([stimulus.event() for _ in range(events)])
    stimulus.idle(6)

    stimulus.ring(RING_WRITE, RADIUS2_ADDRESS, 2000)
    stimulus.ring(RING_WRITE, DISPLACED_MIN_ADDRESS, 600)
    stimulus.traffic([stimulus.event() for _ in range(events // 2)], entry_rate=1.0, load_rate=1.0)
    stimulus.idle(6)

    # Core reset in mid-event, then defaults again
    partial = stimulus.event(tracks=10, inside=1.0)
    partial["entries"] = [word & ~model.ENTRY_LAST for word in partial["entries"][:6]]
    stimulus.traffic([stimulus.event(), partial])
    stimulus.reset()
    stimulus.ring(RING_READ, RADIUS2_ADDRESS)
    stimulus.ring(RING_READ, DISPLACED_MIN_ADDRESS)
    stimulus.traffic([stimulus.event() for _ in range(events // 2)])
    stimulus.idle(6)
    return stimulus


def kit_cells(path):
    """Copy the clock gate's functional model out of the PDK."""
    verilog = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")

    def block(name, start, end):
        text = open(os.path.join(verilog, name)).read()
        first = text.index(start)
        return text[first:text.index(end, first) + len(end)] + "\n"

    with open(path, "w") as file:
        file.write(block("primitives.v", "primitive sky130_fd_sc_hd__udp_dlatch$P (", "endprimitive"))
        file.write(block("sky130_fd_sc_hd.v", "`ifndef SKY130_FD_SC_HD__SDLCLKP_4_FUNCTIONAL_V",
                         "`endif  // SKY130_FD_SC_HD__SDLCLKP_4_FUNCTIONAL_V"))


def simulate(work, cones, simulator, rtl, netlist):
    include = os.path.join(work, "include")
    os.makedirs(include, exist_ok=True)
    text = open(os.path.join(rtl, "btag_config.vh")).read()
    text = re.sub(r"CONES_PER_ENGINE\s*=\s*\d+", "CONES_PER_ENGINE = %d" % cones, text)
    with open(os.path.join(include, "btag_config.vh"), "w") as file:
        file.write(text)
    if netlist:
        # Simulate a mapped netlist on the PDK's functional cell models
        verilog = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
        simulator = "icarus"
        sources = [os.path.join(ROOT, "tests", "unit", "btag_engine_tb.v"), netlist,
                   os.path.join(verilog, "primitives.v"), os.path.join(verilog, "sky130_fd_sc_hd.v")]
        defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#0"]
    else:
        kit_cells(os.path.join(work, "kit_cells.v"))
        sources = ([os.path.join(ROOT, "tests", "unit", "btag_engine_tb.v")]
                   + [os.path.join(rtl, name) for name in RTL_FILES]
                   + [os.path.join(work, "kit_cells.v")])
        defines = []
    log = os.path.join(work, "result.txt")
    plusargs = ["+stimulus=" + os.path.join(work, "stimulus.txt"), "+log=" + log]
    if simulator == "icarus":
        binary = os.path.join(work, "engine.vvp")
        subprocess.run(["iverilog", "-g2005", "-o", binary, "-I", include, "-I", rtl,
                        "-s", "btag_engine_tb"] + defines + sources, check=True)
        subprocess.run(["vvp", "-n", binary] + plusargs, check=True, stdout=subprocess.DEVNULL)
    else:
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--timescale", "1ns/1ps", "-j", "2", "--top-module", "btag_engine_tb",
                        "-I" + include, "-I" + rtl,
                        "--Mdir", os.path.join(work, "obj"), "-o", "engine"] + sources,
                       check=True, stdout=subprocess.DEVNULL)
        subprocess.run([os.path.join(work, "obj", "engine")] + plusargs, check=True, stdout=subprocess.DEVNULL)
    return log


def check(stimulus, log, cones):
    errors = []
    lasts = []
    results = []
    resets = []
    frames = {}
    finished = False
    for line in open(log):
        fields = line.split()
        kind = fields[0]
        if kind == "L":
            lasts.append((int(fields[1]), int(fields[2])))
        elif kind == "R":
            results.append((int(fields[1]), int(fields[2], 16)))
        elif kind == "C":
            changed = int(fields[2], 16)
            if changed != 0 or not resets:
                errors.append("res_data changed without res_valid at edge %s" % fields[1])
        elif kind == "X":
            resets.append(int(fields[1]))
        elif kind == "F":
            frames[int(fields[1])] = [int(value, 16) for value in fields[2:]]
        elif kind == "E":
            errors.append(line.strip())
        elif kind == "D":
            finished = True
    if not finished:
        errors.append("the simulation did not finish")

    # Results: one for each last entry, exactly four edges later
    expected = [(edge + LATENCY, line) for edge, line in lasts if line in stimulus.expected]
    if len(expected) != len(stimulus.expected):
        errors.append("%d last entries logged, %d expected" % (len(expected), len(stimulus.expected)))
    if len(results) != len(expected):
        errors.append("%d results, %d expected" % (len(results), len(expected)))
    mask = (1 << 21) - 1
    for (edge, line), (result_edge, word) in zip(expected, results):
        want = stimulus.expected[line]
        if result_edge != edge:
            errors.append("line %d: result at edge %d, expected %d" % (line, result_edge, edge))
        if word != want:
            slots = " ".join("%d:%x/%x" % (slot, (word >> 21 * slot) & mask, (want >> 21 * slot) & mask)
                             for slot in range(cones) if (word >> 21 * slot) & mask != (want >> 21 * slot) & mask)
            errors.append("line %d: res_data %x, expected %x (slot got/expected %s, D %d/%d)"
                          % (line, word, want, slots, word >> 21 * cones, want >> 21 * cones))

    # Ring replies
    for line, (command, address, data, value) in stimulus.replies.items():
        reply = frames.get(line)
        want = [0xFF, 0x40 | command, address >> 8, address & 0xFF,
                value >> 24 & 0xFF, value >> 16 & 0xFF, value >> 8 & 0xFF, value & 0xFF]
        if reply != want:
            errors.append("line %d: ring reply %s, expected %s" % (line, reply, ["%02x" % byte for byte in want]))
    return errors, len(results), len(frames)


def main():
    parser = argparse.ArgumentParser(description="Run the cone engine against the reference model.")
    parser.add_argument("--cones", type=int, default=configured_cones())
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=200)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "engine", "unit"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--netlist", help="mapped netlist of btag_engine to simulate instead of the RTL")
    arguments = parser.parse_args()

    work = os.path.join(arguments.work, "cones%d_seed%d%s" % (arguments.cones, arguments.seed,
                                                            "_netlist" if arguments.netlist else ""))
    os.makedirs(work, exist_ok=True)
    print("[engine] %d cones an engine, seed %d: generating" % (arguments.cones, arguments.seed), flush=True)
    stimulus = build_stimulus(arguments.seed, arguments.cones, arguments.events)
    with open(os.path.join(work, "stimulus.txt"), "w") as file:
        file.write("\n".join(stimulus.lines) + "\n")
    print("[engine] %d lines, %d events with results, %d ring frames: simulating %s"
          % (len(stimulus.lines), len(stimulus.expected), len(stimulus.replies),
             arguments.netlist or "the RTL with " + arguments.simulator), flush=True)
    log = simulate(work, arguments.cones, arguments.simulator, os.path.abspath(arguments.rtl),
                   arguments.netlist and os.path.abspath(arguments.netlist))
    errors, results, frames = check(stimulus, log, arguments.cones)
    print("[engine] %d results and %d ring replies checked" % (results, frames), flush=True)
    for error in errors[:20]:
        print("[engine] error: " + error)
    if errors:
        print("[engine] FAIL (%d errors)" % len(errors))
        return 1
    print("[engine] PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
