#!/usr/bin/env python3
# Testbench case generator

import argparse
import collections
import copy
import itertools
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import btag_model as model  # noqa: E402
from btag_model import Config, check_contract, simulate  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# Script operations, as decoded by tb/btag_tb.sv
OP_END = 0x00
OP_WATCHDOG = 0x01
OP_WAIT_CLK = 0x02
OP_WAIT_RING = 0x03
OP_WAIT_NS = 0x04
OP_CORE_RESET = 0x05
OP_RING_RESET = 0x06
OP_SEGMENT = 0x07
OP_WAIT_CYCLE = 0x08
OP_WAIT_SEGMENT = 0x09
OP_FRAME = 0x0A
OP_WAIT_FRAME = 0x0B
OP_WAIT_RING_IDLE = 0x0C
OP_SCAN_MODE = 0x0D
OP_CORE_PERIOD = 0x0E
OP_CORE_CLOCK = 0x0F
OP_SCRAMBLE = 0x10

# Random traffic modes
SCRAMBLE_BOTH = 1
SCRAMBLE_TRACKS = 2

# Frame check modes
MODE_IGNORE = 0x01
MODE_EXPECT = 0x02
MODE_ALT = 0x04
MODE_CLOSE = 0x08


def status_mask(*codes):
    mask = 0
    for code in codes:
        mask |= 0x10 << code
    return mask


STATUS_DONE = 1
STATUS_RESET = 2
STATUS_BUSY = 3

CMD_WRITE = 1
CMD_READ = 2

RING_NODES = 5
CAPACITY = model.CHIP_CONES
CLK_NS = 12.5
RING_NS = 100.0
RESET_NS = 400
DRAIN_GAP = 64
PRELUDE_NS = 2000

# Register addresses
STATUS = 0x0000
BEAM_SPOT = 0x0001
TRACK_CUTS = 0x0002
CONE_CUTS = 0x0003
L_CUT = 0x0010
RESOLUTION = 0x1000
LOGPROB = 0x2000
CONE_RADIUS2 = 0x0000
DISPLACED_MIN = 0x0001

DEFAULT = Config()
IDLE = (0, 0, 0)


def frame_word(values):
    word = 0
    for value in values:
        word = word << 8 | (value & 0xFF)
    return word


def request(hop, command, address, data):
    return frame_word([hop, command, address >> 8, address, data >> 24, data >> 16, data >> 8, data])


def response(hop, command, status, address, data):
    return frame_word([hop - RING_NODES, command | status << 6, address >> 8, address, data >> 24, data >> 16,
                       data >> 8, data])


def register_value(cfg, hop, address, status=0):
    """Read data of one address as the specification's register map gives it."""
    if hop == 0:
        if address == STATUS:
            return status
        if address == BEAM_SPOT:
            return (cfg.beam_x & 0xFFF) | (cfg.beam_y & 0xFFF) << 16
        if address == TRACK_CUTS:
            return cfg.quality_min & 0xF
        if address == CONE_CUTS:
            return cfg.et_min & 0xFF
        if L_CUT <= address < L_CUT + 16:
            return cfg.lcut[address - L_CUT] & 0xFFFF
        if RESOLUTION <= address < RESOLUTION + 1024:
            return cfg.resolution[address - RESOLUTION] & 0xFFFF
        if LOGPROB <= address < LOGPROB + 256:
            lp_pos, lp_neg = cfg.logprob[address - LOGPROB]
            return (lp_pos & 0xFFF) | (lp_neg & 0xFFF) << 16
        return 0
    engine = hop - 1
    if address == CONE_RADIUS2:
        return cfg.radius2[engine] & 0x7FFFF
    if address == DISPLACED_MIN:
        return cfg.displaced_min[engine] & 0xFFF
    return 0


def config_writes(old, new):
    """Ring writes that turn configuration old into new: (hop, address, data) in register order."""
    writes = []
    if (old.beam_x, old.beam_y) != (new.beam_x, new.beam_y):
        writes.append((0, BEAM_SPOT, register_value(new, 0, BEAM_SPOT)))
    if old.quality_min != new.quality_min:
        writes.append((0, TRACK_CUTS, register_value(new, 0, TRACK_CUTS)))
    if old.et_min != new.et_min:
        writes.append((0, CONE_CUTS, register_value(new, 0, CONE_CUTS)))
    for index in range(16):
        if old.lcut[index] != new.lcut[index]:
            writes.append((0, L_CUT + index, new.lcut[index]))
    for address in sorted(new.resolution):
        if old.resolution.get(address) != new.resolution[address]:
            writes.append((0, RESOLUTION + address, register_value(new, 0, RESOLUTION + address)))
    for address in sorted(new.logprob):
        if old.logprob.get(address) != new.logprob[address]:
            writes.append((0, LOGPROB + address, register_value(new, 0, LOGPROB + address)))
    for engine in range(4):
        if old.radius2[engine] != new.radius2[engine]:
            writes.append((engine + 1, CONE_RADIUS2, new.radius2[engine]))
        if old.displaced_min[engine] != new.displaced_min[engine]:
            writes.append((engine + 1, DISPLACED_MIN, new.displaced_min[engine] & 0xFFF))
    return writes


def interleave(requests):
    """Order frames so that engine frames fill the gaps the top node's spacing leaves."""
    top = [item for item in requests if item[0] == 0]
    engines = [item for item in requests if item[0] != 0]
    ordered = []
    while top or engines:
        if top:
            ordered.append(top.pop(0))
        if engines:
            ordered.append(engines.pop(0))
    return ordered


def apply_write(cfg, hop, address, data):
    if hop == 0:
        if address == BEAM_SPOT:
            cfg.beam_x = model.signed(data, 12)
            cfg.beam_y = model.signed(data >> 16, 12)
        elif address == TRACK_CUTS:
            cfg.quality_min = data & 0xF
        elif address == CONE_CUTS:
            cfg.et_min = data & 0xFF
        elif L_CUT <= address < L_CUT + 16:
            cfg.lcut[address - L_CUT] = data & 0xFFFF
        elif RESOLUTION <= address < RESOLUTION + 1024:
            cfg.resolution[address - RESOLUTION] = data & 0xFFFF
        elif LOGPROB <= address < LOGPROB + 256:
            cfg.logprob[address - LOGPROB] = (data & 0xFFF, (data >> 16) & 0xFFF)
    elif address == CONE_RADIUS2:
        cfg.radius2[hop - 1] = data & 0x7FFFF
    elif address == DISPLACED_MIN:
        cfg.displaced_min[hop - 1] = model.signed(data, 12)


def reset_registers(cfg):
    """A core reset: registers take their defaults, the SRAM tables keep their contents."""
    fresh = Config()
    fresh.resolution = dict(cfg.resolution)
    fresh.logprob = dict(cfg.logprob)
    return fresh


def unlisted_address(generator, hop):
    """A random address outside the register map of a node."""
    while True:
        address = generator.randrange(0x10000)
        if hop == 0:
            listed = (address <= CONE_CUTS or L_CUT <= address < L_CUT + 16
                      or RESOLUTION <= address < RESOLUTION + 1024 or LOGPROB <= address < LOGPROB + 256)
        else:
            listed = address <= DISPLACED_MIN
        if not listed:
            return address


def encode_stream(stream):
    """Run-length lines (repeat - 1, valid, last, data)."""
    lines = []
    for item in stream:
        if lines and lines[-1][1:] == tuple(item) and lines[-1][0] < 0xFFFF:
            lines[-1] = (lines[-1][0] + 1,) + lines[-1][1:]
        else:
            lines.append((0,) + tuple(item))
    return lines


def stream_layout(tracks):
    """First and last edge of every track-stream event."""
    events, _ = model.stream_events(tracks)
    return [(first, last) for first, last, _ in events]


# Detector

class Detector:
    """Track and cone maker confined to a few table entries."""

    PT_BINS = (2, 5)
    ETA_BINS = range(-2, 2)
    ETA_BAND = (-256, 256)
    LOGPROB_NEAR = range(16)
    LOGPROB_FAR = 255

    def __init__(self, generator):
        self.random = generator

    def tables(self, cfg, pt_bins=PT_BINS):
        for pt_bin in pt_bins:
            for eta_bin in self.ETA_BINS:
                address = pt_bin << 5 | (eta_bin & 31)
                resolution_um = 14 + 3 * pt_bin + 2 * abs(eta_bin)
                cfg.resolution[address] = round(65536 / resolution_um)
        # One narrow bin, so that large impact parameters reach the clamp at 2047
        if 2 in pt_bins:
            cfg.resolution[2 << 5] = 4600
        for address in self.LOGPROB_NEAR:
            cfg.logprob[address] = (min(4095, 9 + 3 * address * address), min(4095, 11 + 2 * address * address))
        cfg.logprob[self.LOGPROB_FAR] = (3500, 2600)

    def registers(self, cfg):
        cfg.beam_x = 5
        cfg.beam_y = -3
        cfg.quality_min = 4
        cfg.et_min = 20
        cfg.lcut = [40 + 45 * n for n in range(1, 17)]
        cfg.displaced_min = [24, 32, 40, 48]
        cfg.radius2 = [68121, 52900, 68121, 90000]

    def cone(self, outside=False):
        phi = self.random.randrange(4096)
        if outside:
            eta = self.random.choice([-1, 1]) * self.random.randrange(1300, 1800)
        else:
            eta = self.random.randrange(-200, 201)
        et = self.random.randrange(256)
        return model.cone_word(phi, eta, et)

    def track(self, cones, configs, pt_bins=PT_BINS, in_cone=0.7, displaced=0.25, far=0.02, low_quality=0.08):
        """A track word whose lookups hit loaded entries under every configuration given."""
        axes = [model.cone_fields(word) for word in cones]
        axes = [fields for fields in axes if abs(fields["eta"]) < 600]
        for attempt in range(1000):
            if axes and self.random.random() < in_cone:
                axis = self.random.choice(axes)
                dphi = self.random.randrange(-300, 301)
                phi = (axis["phi"] + dphi) & 0xFFF
                eta = axis["eta"] + self.random.randrange(-300, 301)
            else:
                dphi = self.random.choice([-1, 1])
                phi = self.random.randrange(4096)
                eta = self.random.randrange(*self.ETA_BAND)
            eta = max(self.ETA_BAND[0], min(self.ETA_BAND[1] - 1, eta))
            pt = self.random.choice(pt_bins) << 3 | self.random.randrange(8)
            quality = self.random.randrange(4) if self.random.random() < low_quality else self.random.randrange(4, 16)
            roll = self.random.random() if attempt < 500 else 1.0
            if roll < far:
                d0 = self.random.choice([-1, 1]) * self.random.randrange(1300, 2048)
            elif roll < far + displaced:
                d0 = (1 if dphi >= 0 else -1) * self.random.randrange(25, 70)
            else:
                d0 = round(self.random.gauss(0, 9))
            word = model.track_word(phi, d0, eta, pt, quality)
            if all(model.track_entry(word, cfg)["defined"] for cfg in configs):
                return word
        raise ValueError("no track fits the loaded tables")

    def event(self, track_count, cone_count, configs, outside=0.1, **options):
        cones = [self.cone(outside=self.random.random() < outside) for _ in range(cone_count)]
        tracks = [self.track(cones, configs, **options) for _ in range(track_count)]
        return tracks, cones


def track_stream(events, gaps=None):
    """Track stream of events given as track lists, with idle cycles before each event from gaps."""
    stream = []
    for k, tracks in enumerate(events):
        stream.extend([IDLE] * (gaps[k] if gaps else 0))
        if not tracks:
            stream.append((0, 1, 0))
        for index, word in enumerate(tracks):
            stream.append((1, int(index == len(tracks) - 1), word))
    return stream


def cone_stream(tracks, cone_lists, placement, generator=None, fit=True):
    """Cone stream that meets the input contract for the given track stream.

    placement is 'early' (as far ahead as the contract allows), 'late' (at the end of the window) or
    'mixed'. With fit, an event whose cones do not fit into its window keeps only those that do.
    """
    windows = model.contract_windows(tracks)
    stream = []
    kept = []
    for k, cones in enumerate(cone_lists):
        opening, closing = windows[k]
        start = max(len(stream), opening)
        room = closing - start + 1
        if room < 1:
            raise ValueError(f"event {k}: no room in the cone window {opening} to {closing}")
        if len(cones) > room:
            if not fit:
                raise ValueError(f"event {k}: {len(cones)} cones do not fit the window")
            cones = cones[:room]
        needed = max(1, len(cones))
        mode = placement
        if mode == "mixed":
            mode = generator.choice(["early", "late", "middle"])
        if mode == "late":
            start = closing - needed + 1
        elif mode == "middle":
            start = generator.randrange(start, closing - needed + 2)
        stream.extend([IDLE] * (start - len(stream)))
        if not cones:
            stream.append((0, 1, 0))
        for index, word in enumerate(cones):
            stream.append((1, int(index == len(cones) - 1), word))
        kept.append(cones)
    return stream, kept


# Run builder

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.detector = Detector(self.random)
        self.script = [(OP_WATCHDOG, 0, 0)]
        self.track_lines = []
        self.cone_lines = []
        self.frames = []
        self.decisions = []
        self.segments = []
        self.cfg = Config()
        self.status = 0
        self.time_ns = PRELUDE_NS
        self.timeline = None
        self.phase = None
        self.figures = {}

    # Script and timing estimate

    def emit(self, op, a=0, b=0):
        self.script.append((op, a, b))

    def wait_ns(self, ns):
        self.emit(OP_WAIT_NS, int(ns), int(round((ns - int(ns)) * 1000)))
        self.time_ns += ns

    def wait_clk(self, cycles):
        self.emit(OP_WAIT_CLK, cycles)
        self.time_ns += cycles * CLK_NS

    def wait_ring(self, edges, offset_ps=0):
        self.emit(OP_WAIT_RING, edges, offset_ps)
        self.time_ns += edges * RING_NS

    # Resets

    def power_up(self, first_frame_at_once=False):
        """Both resets from time zero for exactly their minimum length."""
        self.wait_ns(RESET_NS)
        self.emit(OP_CORE_RESET, 1)
        self.emit(OP_RING_RESET, 1)

        # Only the runs that test it send a frame in the first allowed ring cycle
        if not first_frame_at_once:
            self.wait_ring(8)
        self.cfg = Config()
        self.status = 0
        self.new_timeline()

    def core_reset(self, length_ns=RESET_NS, ring=False):
        if self.timeline is not None:
            self.close_timeline()
        self.emit(OP_CORE_RESET, 0)
        if ring:
            self.emit(OP_RING_RESET, 0)
        self.wait_ns(length_ns)
        self.emit(OP_CORE_RESET, 1)
        if ring:
            self.emit(OP_RING_RESET, 1)
        self.cfg = reset_registers(self.cfg)
        self.status = 0
        self.new_timeline()

    def ring_reset(self, length_ns=RESET_NS):
        self.emit(OP_RING_RESET, 0)
        self.wait_ns(length_ns)
        self.emit(OP_RING_RESET, 1)

    # Ring frames

    def frame(self, send, expect, alt=0, mode=MODE_EXPECT):
        self.frames.append((send, expect, alt, mode))
        return len(self.frames) - 1

    def write_frame(self, hop, address, data, mode=MODE_EXPECT, apply=True):
        index = self.frame(request(hop, CMD_WRITE, address, data), response(hop, CMD_WRITE, STATUS_DONE, address, data),
                           response(hop, CMD_WRITE, 0, address, data), mode)
        if apply:
            apply_write(self.cfg, hop, address, data)
        return index

    def read_frame(self, hop, address, value=None, alt_value=None, mode=None, filler=0):
        if value is None:
            value = register_value(self.cfg, hop, address, self.status)
        if mode is None:
            mode = MODE_EXPECT if alt_value is None else MODE_EXPECT | MODE_ALT
        if alt_value is None:
            alt = response(hop, CMD_READ, 0, address, filler)
        else:
            alt = response(hop, CMD_READ, STATUS_DONE, address, alt_value)
        return self.frame(request(hop, CMD_READ, address, filler), response(hop, CMD_READ, STATUS_DONE, address, value),
                          alt, mode)

    def send(self, first, last=None):
        last = first if last is None else last
        self.emit(OP_FRAME, first, last)
        top = sum(1 for index in range(first, last + 1) if self.frames[index][0] >> 56 == 0)
        self.time_ns += max(16 * top, 8 * (last - first + 1)) * RING_NS
        return top

    def ring_idle(self):
        if self.timeline:
            self.timeline["first"] = False
        self.emit(OP_WAIT_RING_IDLE)
        self.time_ns += 60 * RING_NS

    def random_accesses(self, hops=range(RING_NODES)):
        """A write or a read of random content at an unlisted address of each node, so that the
        address, command and data that each node holds for its core side are random."""
        first = len(self.frames)
        for hop in hops:
            address = unlisted_address(self.random, hop)
            data = self.random.getrandbits(32)
            if self.random.random() < 0.6:
                self.write_frame(hop, address, data)
            else:
                self.read_frame(hop, address, filler=data)
        self.send(first, len(self.frames) - 1)
        self.ring_idle()

    def random_tables(self):
        """Every table entry written with random data."""
        first = len(self.frames)
        for address in range(1024):
            self.write_frame(0, RESOLUTION + address, self.random.getrandbits(32))
        for address in range(256):
            self.write_frame(0, LOGPROB + address, self.random.getrandbits(32))
        self.send(first, len(self.frames) - 1)
        self.ring_idle()

    def table_sample(self, count):
        """Reads of randomly chosen table entries, which keep their contents across every reset."""
        first = len(self.frames)
        for address in sorted(self.random.sample(sorted(self.cfg.resolution), count // 2)):
            self.read_frame(0, RESOLUTION + address)
        for address in sorted(self.random.sample(sorted(self.cfg.logprob), count - count // 2)):
            self.read_frame(0, LOGPROB + address)
        self.send(first, len(self.frames) - 1)
        self.ring_idle()

    def scramble(self, mode=SCRAMBLE_BOTH):
        """Random traffic from this step to the next core reset, whose decisions are not checked."""
        assert self.phase is None
        self.close_timeline()
        self.emit(OP_SCRAMBLE, mode)

    def configure(self, target, readback=()):
        """Load every difference to the target configuration over the ring, then read some entries back."""
        requests = interleave(config_writes(self.cfg, target))
        first = len(self.frames)
        for hop, address, data in requests:
            self.write_frame(hop, address, data)
        for hop, address in readback:
            self.read_frame(hop, address)
        if len(self.frames) > first:
            self.send(first, len(self.frames) - 1)
            self.ring_idle()
        assert config_writes(self.cfg, target) == []

    # Traffic phases, one bench segment each

    def new_timeline(self):
        self.timeline = {"tracks": [], "cones": [], "first": True}

    def close_timeline(self):
        assert self.phase is None, "phase still open"
        self.timeline = None

    def begin_phase(self, tracks, cones, at_acceptance=False, throughput=False, contract=True):
        """Start a segment: the streams begin at the acceptance edge or right after this step."""
        timeline = self.timeline
        if at_acceptance:
            assert timeline["first"] and not timeline["tracks"], "acceptance edge only right after a reset"
            offset = 0
        else:
            offset = len(timeline["tracks"]) + (DRAIN_GAP if timeline["tracks"] else 0)
        timeline["first"] = False
        phase = {"index": len(self.segments), "offset": offset, "tracks": list(tracks), "cones": list(cones),
                 "epochs": [(copy.deepcopy(self.cfg), None)], "cut": None, "throughput": throughput,
                 "contract": contract}
        self.phase = phase
        self.segments.append(None)
        self.emit(OP_SEGMENT, phase["index"], 0 if at_acceptance else 1)
        return phase

    def at_cycle(self, cycle):
        self.emit(OP_WAIT_CYCLE, cycle)

    def change_during_phase(self, cycle, requests):
        """Ring writes queued at a phase cycle, with the window in which they may commit."""
        self.at_cycle(cycle)
        first = len(self.frames)
        for hop, address, data in interleave(requests):
            self.write_frame(hop, address, data)
        self.send(first, len(self.frames) - 1)
        top = sum(1 for hop, _, _ in requests if hop == 0)
        closing = cycle + int((16 * max(top, 1) + 24) * RING_NS / CLK_NS)
        self.phase["epochs"].append((copy.deepcopy(self.cfg), (cycle - 40, closing + 40)))

    def reset_during_phase(self, cycle, length_ns=RESET_NS, ring=False):
        """Core reset asserted three quarters into the given phase cycle."""
        self.at_cycle(cycle)
        self.phase["cut"] = cycle
        self.end_phase(wait=False)
        self.core_reset(length_ns, ring)

    def end_phase(self, wait=True, margin=40, expect_events=None, decide=None):
        phase = self.phase
        timeline = self.timeline
        cut = phase["cut"]
        tracks = phase["tracks"]
        cones = phase["cones"]
        if cut is not None:
            tracks = tracks[:cut + 1]
            cones = cones[:cut + 1]
        offset = phase["offset"]

        # Model the whole timeline, since event numbers and status carry over between phases
        def combined(stream, own):
            merged = list(timeline[stream])
            merged.extend([IDLE] * (offset - len(merged)))
            merged.extend(own)
            return merged
        if phase["contract"]:
            violations = check_contract(combined("tracks", phase["tracks"]), combined("cones", phase["cones"]))
            assert not violations, f"{self.name}: contract violated: {violations[:3]}"
        all_tracks = combined("tracks", tracks)
        all_cones = combined("cones", cones)
        results = []
        for cfg, _ in phase["epochs"]:
            results.append(simulate(all_tracks, all_cones, cfg))
        layout = stream_layout(all_tracks)
        start = offset
        events = [event for event in results[0].events if event["dec_cycle"] >= start]
        chosen = []
        for event in events:
            k = event["event"]
            pick = 0
            for epoch, (_, window) in enumerate(phase["epochs"]):
                if window is None:
                    continue
                first_sample = layout[k][0] if k < len(layout) else event["first_exit"] - model.INPUT_LATENCY
                low, high = start + window[0], start + window[1]
                if first_sample > high:
                    pick = epoch
                elif event["dec_cycle"] >= low:
                    other = [event2 for event2 in results[epoch].events if event2["event"] == k][0]
                    base = [event2 for event2 in results[pick].events if event2["event"] == k][0]
                    assert other["decision"] == base["decision"] and other["dec_cycle"] == base["dec_cycle"], \
                        f"{self.name}: event {k} depends on a change in its window"
            chosen.append([event2 for event2 in results[pick].events if event2["event"] == k][0])
        if cut is not None:
            chosen = [event for event in chosen if event["dec_cycle"] - start <= cut]
        else:
            pending = results[-1].pending
            assert pending["track_events"] == 0 and pending["buffer"] == 0, f"{self.name}: events left {pending}"
        if decide is not None:
            chosen = [dict(event, decision=decide(number, event, results[0], all_tracks, start))
                      for number, event in enumerate(chosen)]
        if expect_events is not None:
            assert len(chosen) == expect_events, f"{self.name}: {len(chosen)} decisions, {expect_events} events"

        # Decisions relative to the segment start
        first_decision = len(self.decisions)
        for event in chosen:
            assert event["dec_cycle"] == event["exit"] + model.DECISION_LATENCY
            word = event["decision"]
            flags = 0 if event["defined"] else 1
            self.decisions.append((flags, event["exit"] - start, event["dec_cycle"] - start, word or 0))

        # Throughput window from the first to the last decision of the segment
        window = (0, 0, 0)
        if phase["throughput"] and len(chosen) > 1:
            entries = sum(event["entries"] for event in chosen[1:])
            window = (0, len(chosen) - 1, entries)
            span = chosen[-1]["dec_cycle"] - chosen[0]["dec_cycle"]
            self.figures["tracks_per_cycle"] = entries / span

        track_lines = encode_stream(tracks)
        cone_lines = encode_stream(cones)
        active = [edge for edge in range(max(len(tracks), len(cones)))
                  if any(edge < len(stream) and (stream[edge][0] or stream[edge][1]) for stream in (tracks, cones))]
        self.segments[phase["index"]] = (len(self.track_lines), len(track_lines), len(self.cone_lines), len(cone_lines),
                                         first_decision, len(chosen), active[0] if active else 0,
                                         window[0], window[1], window[2], int(phase["throughput"]))
        self.track_lines.extend(track_lines)
        self.cone_lines.extend(cone_lines)

        # Keep the status of the timeline for register reads
        stats = results[-1].stats
        self.status = stats["status"]
        phase["stats"] = stats
        phase["events"] = chosen
        timeline["tracks"] = all_tracks
        timeline["cones"] = all_cones
        length = max(len(tracks), len(cones))
        last_decision = max((event["dec_cycle"] - start for event in chosen), default=0)
        if cut is None:
            timeline["tracks"].extend([IDLE] * (max(length, last_decision + 1) - len(tracks)))
        self.time_ns += (max(length, last_decision) + margin) * CLK_NS
        if wait:
            self.emit(OP_WAIT_SEGMENT, margin)
        self.phase = None
        print(f"  {self.name} segment {phase['index']}: {len(tracks)} cycles, {len(chosen)} decisions, "
              f"buffer {stats['max_buffer_occupancy']}, queues {stats['max_queue_occupancy']}, "
              f"records {stats['max_record_occupancy']}, stalls {stats['stalls']}, "
              f"dropped {stats['dropped_tracks']} tracks {stats['dropped_cones']} cones")
        return phase

    # Output

    def save(self):
        self.emit(OP_END)
        watchdog_us = int(self.time_ns * 2 / 1000) + 200
        self.script[0] = (OP_WATCHDOG, watchdog_us, 0)
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)

        def write(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(f"// Generated by tests/gen_cases.py from the reference model at {model.CONES_PER_ENGINE} cones "
                             "an engine, do not edit\n")
                for line in lines:
                    handle.write(line + "\n")

        write("script.hex", [f"{op:02x}{a & 0xFFFFFFFF:08x}{b & 0xFFFFFFFF:08x}" for op, a, b in self.script])
        write("tracks.hex", [f"{repeat:04x}{valid << 1 | last:01x}{data:012x}"
                             for repeat, valid, last, data in self.track_lines] or ["0" * 17])
        write("cones.hex", [f"{repeat:04x}{valid << 1 | last:01x}{data:08x}"
                            for repeat, valid, last, data in self.cone_lines] or ["0" * 13])
        write("frames.hex", [f"{mode:02x}{alt:016x}{expect:016x}{send:016x}"
                             for send, expect, alt, mode in self.frames] or ["0" * 50])
        write("decisions.hex", [f"{flags:01x}{exit_cycle & 0xFFFFFFFF:08x}{cycle & 0xFFFFFFFF:08x}{word:08x}"
                                for flags, exit_cycle, cycle, word in self.decisions] or ["0" * 25])
        write("segments.hex", ["".join(f"{field & 0xFFFFFFFF:08x}" for field in segment)
                               for segment in self.segments] or ["0" * 88])
        figures = " ".join(f"{key} {value:.6f}" for key, value in self.figures.items())
        print(f"{self.name}: {len(self.script)} steps, {len(self.frames)} frames, {len(self.decisions)} decisions, "
              f"about {self.time_ns / 1000:.0f} us {figures}")


def full_config(detector):
    cfg = Config()
    detector.tables(cfg)
    detector.registers(cfg)
    return cfg


# Runs

def run_workload():
    """Sustained traffic with short events mixed into long ones and every track cycle busy."""
    run = Run("workload", 101)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg, readback=[(0, BEAM_SPOT), (0, L_CUT + 15), (1, DISPLACED_MIN), (4, CONE_RADIUS2)])
    configs = [cfg]
    events = []
    cone_lists = []
    while sum(max(1, len(tracks)) for tracks in events) < 2400:
        if run.random.random() < 0.2:
            size = run.random.randrange(40, 160)
        else:
            size = run.random.choice([0, 1, 1, 2, 2, 3, 3, 3, 5, 8])
        count = run.random.randrange(0, CAPACITY + 1)
        tracks, cones = run.detector.event(size, count, configs)
        events.append(tracks)
        cone_lists.append(cones)
    tracks = track_stream(events)
    cones, _ = cone_stream(tracks, cone_lists, "mixed", run.random)
    run.begin_phase(tracks, cones, throughput=True)
    phase = run.end_phase()
    stats = phase["stats"]
    assert stats["stalls"] == 0 and stats["waiting_entries"] == 0 and stats["dropped_cones"] == 0
    run.read_frame(0, STATUS)
    run.read_frame(0, LOGPROB + 255)
    run.send(len(run.frames) - 2, len(run.frames) - 1)
    run.ring_idle()
    run.save()


def run_cones_lead():
    """Short events with many cones, the cone stream leading by the most the contract allows."""
    run = Run("cones_lead", 202)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg)
    configs = [cfg]
    events = []
    cone_lists = []
    for cones_each in (8, CAPACITY):
        for _ in range(4):
            for size in (100, 1, 1, 1):
                tracks, cones = run.detector.event(size, cones_each, configs, outside=0.0)
                events.append(tracks)
                cone_lists.append(cones)
    for _ in range(60):
        size = run.random.choice([0, 1, 1, 2, 3, 12])
        tracks, cones = run.detector.event(size, CAPACITY, configs, outside=0.0)
        events.append(tracks)
        cone_lists.append(cones)
    tracks = track_stream(events)
    cones, kept = cone_stream(tracks, cone_lists, "early")
    run.begin_phase(tracks, cones)
    phase = run.end_phase()
    stats = phase["stats"]
    assert stats["stalls"] == 0 and stats["waiting_entries"] == 0 and stats["dropped_cones"] == 0
    run.figures["cones"] = sum(len(item) for item in kept) / len(kept)

    # End marks far ahead of their tracks, then bursts of loads
    record_lead_phases(run, cfg)
    load_burst_phases(run, cfg)
    run.save()


def quality_tracks(run, cfg):
    """Track maker for the directed streams: quality 15, and inside a given cone with t >= 0."""
    det = run.detector

    def make(cone_words, count):
        words = []
        while len(words) < count:
            if cone_words:
                axis = model.cone_fields(run.random.choice(cone_words))
                phi = (axis["phi"] + run.random.randrange(0, 200)) & 0xFFF
                eta = max(det.ETA_BAND[0], min(det.ETA_BAND[1] - 1, axis["eta"] + run.random.randrange(-200, 201)))
                d0 = run.random.randrange(25, 70)
            else:
                phi = run.random.randrange(4096)
                eta = run.random.randrange(*det.ETA_BAND)
                d0 = run.random.randrange(-60, 61)
            pt = run.random.choice(det.PT_BINS) << 3 | run.random.randrange(8)
            word = model.track_word(phi, d0, eta, pt, 15)
            info = model.track_entry(word, cfg)
            if info["defined"] and (not cone_words or info["sig"] >= 0):
                words.append(word)
        return words
    return make


def loaded_cones(run, cfg):
    """Cone maker whose cones all pass the et cut, so that every one is loaded."""
    def make():
        return model.cone_word(run.random.randrange(4096), run.random.randrange(-200, 201),
                               run.random.randrange(cfg.et_min, 256))
    return make


def on_time(phase, label):
    """Assert that no entry of the phase waited and that nothing was lost or inserted."""
    stats = phase["stats"]
    events = phase["events"]
    assert stats["stalls"] == 0 and stats["waiting_entries"] == 0, (label, stats)
    assert stats["dropped_cones"] == 0 and stats["dropped_tracks"] == 0, (label, stats)
    late = [event["event"] for event in events if event["exit"] != event["last_sample"] + model.INPUT_LATENCY]
    assert not late, f"{label}: events {late[:5]} leave late"
    assert not any(event["inserted"] or event["cone_overflow"] or event["track_loss"] for event in events), label


def record_lead_phases(run, start):
    """Cone end marks that lead their tracks: up to 24 event records wait at once."""
    cfg = copy.deepcopy(start)
    cfg.lcut[0] = 0
    cfg.lcut[1] = 0
    cfg.radius2 = [524287] * 4
    cfg.displaced_min = [0] * 4
    run.configure(cfg, readback=[(0, L_CUT + 1), (2, CONE_RADIUS2), (4, DISPLACED_MIN)])
    tracks_of = quality_tracks(run, cfg)
    cone = loaded_cones(run, cfg)
    for variant, events, records in (("one_track", 60, 20), ("pairs", 80, 16), ("marks_first", 24, 24)):
        tracks, cones = model.record_lead_streams(variant, tracks_of, cone)
        run.begin_phase(tracks, cones)
        phase = run.end_phase(expect_events=events)
        on_time(phase, variant)

        # Count the records of this phase alone, since the design is idle before it
        held = simulate(tracks, cones, cfg).stats["max_record_occupancy"]
        assert held == records, (variant, held)

        # A cone with two of its event's tracks is tagged, and an event without cones decides 0
        for event in phase["events"]:
            if event["cones"]:
                assert event["decision"] == 0x04100001, f"{variant}: event {event['event']} {event['decision']:08x}"
            else:
                assert event["decision"] == 0, f"{variant}: event {event['event']} {event['decision']:08x}"
        tagged = sum(1 for event in phase["events"] if event["cones"])
        print(f"  record lead, {variant}: {events} events, {records} records at once, {tagged} tagged")
    run.configure(start)


BURST_SIGNIFICANCE = 60


def burst_makers(run, cfg, cone_count):
    """Cone and track makers for the load bursts, in which the track of an event with cones lies in
    exactly one of them, so that displaced_max shows whether that cone was loaded into its slot.

    The cones of an event are made in order, one cone_count-th of the turn apart in phi and on
    alternate sides in eta, so that no axis is within the largest cone radius of another. Cones
    below the et cut in the lower slots of the chosen cone's engine move it forward in its queue.
    From event to event the chosen cone runs over every slot of every engine, each at every place
    in the queue that those gaps give.
    """
    plain = quality_tracks(run, cfg)
    variants = [(engine, slot, gaps) for slot in range(-(-cone_count // model.ENGINES))
                for engine in range(model.ENGINES) if slot * model.ENGINES + engine < cone_count
                for size in range(slot + 1) for gaps in itertools.combinations(range(slot), size)]
    made = itertools.count()
    events = itertools.count()
    plan = []
    event = {}

    def cone():
        index = next(made) % cone_count
        if index == 0:
            # Events C and D alternate, and D runs half the variants ahead of C
            number = next(events)
            engine, slot, gaps = variants[(number // 2 + number % 2 * (len(variants) // 2)) % len(variants)]
            event["base"] = run.random.randrange(4096)
            event["below"] = {gap * model.ENGINES + engine for gap in gaps}
            plan.append(slot * model.ENGINES + engine)
        phi = (event["base"] + index * 4096 // cone_count + run.random.randrange(-8, 9)) & 0xFFF
        eta = (1 if index % 2 else -1) * run.random.randrange(160, 201)
        if index in event["below"]:
            et = run.random.randrange(cfg.et_min)
        else:
            et = run.random.randrange(cfg.et_min, 256)
        return model.cone_word(phi, eta, et)

    # Tracks of the events with cones come in the order in which their cones were made
    def track(cone_words, count):
        if not cone_words:
            return plain([], count)
        axis = model.cone_fields(cone_words[plan.pop(0)])
        return [template_track(run, cfg, (axis["phi"] + run.random.randrange(21)) & 0xFFF,
                               axis["eta"] + run.random.randrange(-20, 21), BURST_SIGNIFICANCE)
                for _ in range(count)]
    return cone, track, variants


def load_burst_phases(run, cfg):
    """Events whose cones fill the engines and whose sets free four edges before they leave."""
    tracks_of = quality_tracks(run, cfg)
    cone = loaded_cones(run, cfg)

    # Two such events on consecutive edges, 120 times
    assert BURST_SIGNIFICANCE >= max(cfg.displaced_min)
    for cones_each in sorted({12, min(CAPACITY, 16)}):
        burst_cone, burst_track, variants = burst_makers(run, cfg, cones_each)
        tracks, cones = model.load_burst_streams(cones_each, 120, burst_track, burst_cone)
        run.begin_phase(tracks, cones)
        phase = run.end_phase(expect_events=6 * 120)
        on_time(phase, f"burst of {cones_each}")

        # Each event with cones sees its track in exactly one cone, which is loaded
        hits = {}
        for event in phase["events"]:
            if not event["cones"]:
                assert event["decision"] == 0, f"burst: event {event['event']} {event['decision']:08x}"
                continue
            slots = [(engine, slot) for engine, results in enumerate(event["engines"])
                     for slot, result in enumerate(results["slots"]) if result["N"]]
            assert len(slots) == 1 and event["decision"] == (cones_each << 20 | 1 << 25), \
                f"burst: event {event['event']} {event['decision']:08x} {slots}"
            hits[event["event"] - phase["events"][0]["event"]] = slots[0]

        # Place of each chosen cone among the cones that its engine loads at the same edge
        loads = collections.defaultdict(list)
        for load in simulate(tracks, cones, cfg).loads:
            loads[load["event"], load["engine"], load["load"]].append(load["slot"])
        seen = set()
        for (k, engine, _), slots in loads.items():
            for place, slot in enumerate(sorted(slots)):
                if hits.get(k) == (engine, slot):
                    seen.add((engine, slot, place, len(slots) > 1))
        wanted = {(engine, slot, place) for engine, slot, gaps in variants for place in [slot - len(gaps)]}
        assert wanted == {(engine, slot, place) for engine, slot, place, _ in seen}, "burst: places not met"
        shared = sum(1 for item in seen if item[3])
        print(f"  load burst, {cones_each} cones for each of two events: 720 events, the track of each event "
              f"with cones in exactly one of them, {len(wanted)} places of a slot in its queue, "
              f"{shared} of them in loads of several cones, "
              f"queues {phase['stats']['max_queue_occupancy']}")

    # One event of 20 entries with the chip cone capacity after three short ones, 1,200 times
    tracks, cones = model.full_event_streams(CAPACITY, 1200, tracks_of, cone)
    run.begin_phase(tracks, cones)
    phase = run.end_phase(expect_events=4 * 1200)
    on_time(phase, "full events")
    print(f"  load burst, {CAPACITY} cones after three short events: 4800 events, "
          f"queues {phase['stats']['max_queue_occupancy']}")


def run_overflow():
    """Cones over the capacity, full cone queues, a full buffer and a full record queue."""
    run = Run("overflow", 303)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg)
    configs = [cfg]
    det = run.detector
    tracks = []
    cones = []

    def add_tracks(words):
        if not words:
            tracks.append((0, 1, 0))
        for index, word in enumerate(words):
            tracks.append((1, int(index == len(words) - 1), word))

    def add_cones(words, start=None):
        if start is not None:
            cones.extend([IDLE] * (start - len(cones)))
        if not words:
            cones.append((0, 1, 0))
        for index, word in enumerate(words):
            cones.append((1, int(index == len(words) - 1), word))

    # Cones over the capacity, each event's cones during its own tracks
    for count in (CAPACITY + 1, CAPACITY + 4, 33, CAPACITY):
        event_tracks, event_cones = det.event(60, count, configs, outside=0.0)
        add_cones(event_cones, start=len(tracks))
        add_tracks(event_tracks)

    # Cone stream far ahead while a long event is broadcast: the cone queues fill
    long_tracks, long_cones = det.event(200, 4, configs)
    add_cones(long_cones, start=len(tracks))
    add_tracks(long_tracks)
    for size, count in [(2, 4)] * 3 + [(3, CAPACITY)] * 4:
        event_tracks, event_cones = det.event(size, count, configs, outside=0.0)
        add_cones(event_cones)
        add_tracks(event_tracks)
    tracks.extend([IDLE] * 60)

    # Withheld cones: the buffer fills, tracks are dropped and end marks missed
    pending = []
    for size in [500] + [40] * 14 + [0] * 30:
        event_tracks, event_cones = det.event(size, run.random.randrange(0, 5), configs)
        pending.append(event_cones)
        add_tracks(event_tracks)

    # Released together: the record queue fills and cone end marks are missed
    start = len(tracks) + 30
    for event_cones in pending:
        add_cones(event_cones, start=start)
        start = None
    run.begin_phase(tracks, cones, contract=False)
    trk_lasts = sum(1 for item in tracks if item[1])
    phase = run.end_phase(expect_events=trk_lasts)
    stats = phase["stats"]
    events = phase["events"]
    assert stats["max_missed_ends"] > 0 and stats["max_missed_cone_ends"] > 0, stats
    assert stats["dropped_tracks"] > 0 and stats["dropped_cones"] > 0, stats
    assert max(stats["max_queue_occupancy"]) == 8, stats
    assert any(event["replayed"] for event in events) and any(event["inserted"] for event in events)
    assert any((event["decision"] >> 20) & 31 == 31 for event in events)
    run.read_frame(0, STATUS)
    run.send(len(run.frames) - 1)
    run.ring_idle()
    run.save()


def run_backlog():
    """A long event whose cones trail it leaves a backlog, and later cones overflow the queues."""
    run = Run("backlog", 404)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg)
    configs = [cfg]
    tracks = []
    cones = []
    sizes = [300] + [10] * 100
    for k, size in enumerate(sizes):
        event_tracks, event_cones = run.detector.event(size, 1 if k == 0 else 4, configs, outside=0.0)
        for index, word in enumerate(event_tracks):
            tracks.append((1, int(index == len(event_tracks) - 1), word))
        cones.extend([IDLE] * (len(tracks) - len(cones)))
        for index, word in enumerate(event_cones):
            cones.append((1, int(index == len(event_cones) - 1), word))
    run.begin_phase(tracks, cones, contract=False)
    phase = run.end_phase(expect_events=len(sizes))
    stats = phase["stats"]
    assert stats["dropped_cones"] > 0 and stats["stalls"] > 0, stats
    overflowed = sum(event["cone_overflow"] for event in phase["events"])
    assert overflowed > 0
    print(f"  backlog: {overflowed} events with cone_overflow")
    run.save()


def run_first_event():
    """The first event after reset, unused slots, changing cone counts, empty events, cones outside."""
    run = Run("first_event", 505)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg)
    det = run.detector

    # Registers at their defaults, the first event in the first cycle of acceptance
    run.core_reset()
    configs = [run.cfg, cfg]
    counts = [3, 5, 1, CAPACITY, 0, 7, 2, 11, 4, 0, 9, CAPACITY, 1, 6]
    sizes = [2, 1, 0, 3, 2, 30, 1, 5, 0, 2, 1, 4, 20, 1]
    events = []
    cone_lists = []
    for size, count in zip(sizes, counts):
        event_tracks, event_cones = det.event(size, count, configs, outside=0.0, displaced=0.4)
        events.append(event_tracks)
        cone_lists.append(event_cones)
    tracks = track_stream(events)
    cones, _ = cone_stream(tracks, cone_lists, "early")
    assert tracks[0][0] and cones[0][0]
    run.begin_phase(tracks, cones, at_acceptance=True)
    run.end_phase()

    # Low thresholds: cones of two tracks or more are tagged, and cones of fewer never are
    target = copy.deepcopy(cfg)
    target.lcut = [0] * 16
    target.lcut[2] = 400
    run.configure(target, readback=[(0, L_CUT), (0, CONE_CUTS)])
    configs = [target]
    events = []
    cone_lists = []
    for _ in range(60):
        size = run.random.choice([0, 0, 1, 2, 3, 6, 15, 40])
        count = run.random.choice([0, 1, 2, 4, 5, 8, 11, CAPACITY])
        outside = run.random.choice([0.0, 0.5, 1.0])
        event_tracks, event_cones = det.event(size, count, configs, outside=outside)
        events.append(event_tracks)
        cone_lists.append(event_cones)
    gaps = [run.random.choice([0, 0, 0, 3, 30]) for _ in events]
    tracks = track_stream(events, gaps)
    cones, _ = cone_stream(tracks, cone_lists, "mixed", run.random)

    # Put noise on the data lines of idle cycles
    tracks = [(0, 0, run.random.getrandbits(48)) if item == IDLE and run.random.random() < 0.5 else item
              for item in tracks]
    cones = [(0, 0, run.random.getrandbits(32)) if item == IDLE and run.random.random() < 0.5 else item
             for item in cones]
    run.begin_phase(tracks, cones)
    phase = run.end_phase()
    empty = sum(1 for event in phase["events"] if event["tracks"] == 0)
    print(f"  first_event: {empty} events without tracks")

    # Known sums in every slot of every set, tracks on the cone edges and cones at the et cut
    template_phase(run, target, 16)

    # Single-track cones over L_CUT[0], and pairs and full lists at and below their cuts
    two_track_phase(run, run.cfg)

    # Low cuts, then a core reset: every N in every slot untagged at the default cuts
    reset_cut_phase(run)
    run.save()


# Template cones: with these, every slot's N and L are known, so the tag shows each of them

TEMPLATE_RADIUS = 100
TEMPLATE_RANKS = 20
TEMPLATE_ET_MIN = 150
TEMPLATE_SPACING = 341
TEMPLATE_EDGE = [(0, 100), (0, -100), (100, 0), (-100, 0), (60, 80), (-80, -60), (96, -28), (-28, 96)]
TEMPLATE_OUTSIDE = [(0, 101), (0, -101), (101, 0), (-101, 0), (61, 80), (-80, -61)]


def template_significance(rank):
    """Significance of the member of a given rank (1 is the largest), one log-probability address each."""
    return 4 * (TEMPLATE_RANKS - rank) + 2


def template_track(run, cfg, phi, eta, sig, quality=None):
    """A track at the given place whose significance is exactly sig."""
    if quality is None:
        quality = 4 + run.random.randrange(12)
    pt_bins = list(Detector.PT_BINS)
    run.random.shuffle(pt_bins)
    for pt_bin in pt_bins:
        pt = pt_bin << 3 | run.random.randrange(8)
        probe = model.track_entry(model.track_word(phi, 0, eta, pt, quality), cfg)
        if probe["r"] is None:
            continue
        d0c = -((-sig * 4096) // probe["r"])
        d0 = d0c - probe["b"]
        if -2048 <= d0 <= 2047:
            word = model.track_word(phi, d0, eta, pt, quality)
            info = model.track_entry(word, cfg)
            if info["defined"] and info["sig"] == sig:
                return word
    raise ValueError(f"no track with significance {sig} at phi {phi}, eta {eta}")


def template_axes(run, count, below_cut=0.0):
    """Cone axes one spacing apart in phi, so that no track is near two of them, and their et codes."""
    base = run.random.randrange(4096)
    axes = []
    for index in range(count):
        phi = (base + index * TEMPLATE_SPACING + run.random.randrange(-10, 11)) & 0xFFF
        eta = run.random.randrange(-150, 151)
        roll = run.random.random()
        if roll < below_cut:
            et = TEMPLATE_ET_MIN - run.random.randrange(1, 5)
        elif roll < below_cut + 0.25:
            et = TEMPLATE_ET_MIN + run.random.randrange(4)
        else:
            et = run.random.randrange(TEMPLATE_ET_MIN, 256)
        axes.append((phi, eta, et))
    return axes


def inside_place(run):
    while True:
        dphi = run.random.randrange(-95, 96)
        deta = run.random.randrange(-95, 96)
        if dphi * dphi + deta * deta <= (TEMPLATE_RADIUS - 4) ** 2:
            return dphi, deta


def place_track(run, cfg, axis, place, t, quality=None):
    """Track at a place relative to a cone axis with lifetime-signed significance t."""
    dphi, deta = place
    return template_track(run, cfg, (axis[0] + dphi) & 0xFFF, axis[1] + deta, t if dphi >= 0 else -t, quality)


def template_event(run, cfg, cone_count, parity):
    """One event of template cones: its cone words and its track words."""
    axes = template_axes(run, cone_count, below_cut=0.17)
    groups = []
    for axis in axes:
        tracks = []
        groups.append(tracks)

        # Members on the edge first, then inside, each with its own rank
        if run.random.random() < 0.4:
            members = run.random.choice([17, 18, 19, 20])
        else:
            members = run.random.choice([count for count in range(1, 17) if count % 2 == parity or count == 16])
        places = list(TEMPLATE_EDGE[:min(members, len(TEMPLATE_EDGE))])
        places += [inside_place(run) for _ in range(members - len(places))]
        ranks = list(range(1, members + 1))
        run.random.shuffle(ranks)
        for place, rank in zip(places, ranks):
            tracks.append(place_track(run, cfg, axis, place, template_significance(rank)))

        # Tracks just outside the edge, and tracks that fail the quality cut, at the top rank
        for place in TEMPLATE_OUTSIDE[:run.random.randrange(len(TEMPLATE_OUTSIDE) + 1)]:
            tracks.append(place_track(run, cfg, axis, place, template_significance(1)))
        for _ in range(run.random.randrange(3)):
            tracks.append(place_track(run, cfg, axis, inside_place(run), template_significance(1),
                                      run.random.randrange(cfg.quality_min)))

    # Insert in random order, by falling or rising significance, or one cone after the other in a burst
    order = run.random.choice(["random", "falling", "rising", "burst", "burst"])
    for tracks in groups:
        run.random.shuffle(tracks)
    if order == "burst":
        return [word for tracks in groups for word in tracks], [model.cone_word(*axis) for axis in axes]
    tracks = [word for tracks in groups for word in tracks]
    run.random.shuffle(tracks)
    if order != "random":
        tracks.sort(key=lambda word: abs(model.track_entry(word, cfg)["sig"]), reverse=order == "falling")
    return tracks, [model.cone_word(*axis) for axis in axes]


def template_config(start, parity):
    """Configuration of the template phase: a small radius, an et cut and L_CUT at or just above the exact sums."""
    cfg = copy.deepcopy(start)
    cfg.radius2 = [TEMPLATE_RADIUS * TEMPLATE_RADIUS] * 4
    cfg.et_min = TEMPLATE_ET_MIN
    cfg.displaced_min = [42, 50, 58, 66]
    for address in range(TEMPLATE_RANKS):
        cfg.logprob[address] = (min(4095, 9 + 3 * address * address), min(4095, 11 + 2 * address * address))
        cfg.logprob[address + (ORDER_HIGH >> 2)] = cfg.logprob[address]
    cfg.logprob[ORDER_BETWEEN >> 2] = (300, 310)

    # N of one parity tags exactly at its sum, so a lost, extra or wrong entry clears the tag. For the
    # other parity the cut is one above the sum, so a sum that comes out too large sets the tag.
    total = 0
    for count in range(1, 17):
        total += cfg.logprob[template_significance(count) >> 2][0]
        cfg.lcut[count - 1] = total if count % 2 == parity else total + 1
    return cfg


ORDER_HIGH = 512
ORDER_BETWEEN = 202


def order_patterns():
    """Significance orders of one slot. Every pattern leaves ranks 1 to 16 in the list."""
    patterns = []

    # The smallest of 17 members after 0 to 16 others by falling significance, then the rest rising
    for early in range(17):
        ranks = list(range(17 - early, 17)) + [17] + list(range(16 - early, 0, -1))
        patterns.append([template_significance(rank) for rank in ranks])

    # A full list of smaller members, positive or negative, replaced one position after the other
    for low in (17, 21):
        ranks = list(range(low, low + 16)) + list(range(1, 17))
        patterns.append([template_significance(rank) for rank in ranks])

    # Two smaller members below position p, the second between the first and the entry above it
    for position in range(16):
        ranks = list(range(1, position + 2)) + [20, 18] + list(range(16, position + 1, -1)) + [17, 19]
        patterns.append([template_significance(rank) for rank in ranks])

    # Members of 512 and more, whose log-probability entries repeat those of ranks 1 to 16
    patterns.append([template_significance(rank) + ORDER_HIGH for rank in range(1, 17)]
                    + [ORDER_BETWEEN, template_significance(17)])
    return patterns


ORDER_PATTERNS = order_patterns()


def order_event(run, cfg, shift):
    """Every slot takes its members in one of the order patterns, a different one in each slot."""
    axes = template_axes(run, CAPACITY)
    groups = []
    for index, axis in enumerate(axes):
        values = ORDER_PATTERNS[(shift + index) % len(ORDER_PATTERNS)]
        places = list(TEMPLATE_EDGE) + [inside_place(run) for _ in range(len(values) - len(TEMPLATE_EDGE))]
        run.random.shuffle(places)
        groups.append([place_track(run, cfg, axis, place, value) for place, value in zip(places, values)])

    # Mix the cones, keeping the order within each cone
    tracks = []
    while any(groups):
        group = run.random.choice([group for group in groups if group])
        tracks.append(group.pop(0))
    return tracks, [model.cone_word(*axis) for axis in axes]


def template_phase(run, start, count):
    """Template events, first with even N tagged, then with odd N."""
    tagged = 0
    untagged = 0
    single = 0
    for parity in (0, 1):
        cfg = template_config(start, parity)
        run.configure(cfg, readback=[(0, L_CUT + 15), (0, CONE_CUTS), (3, CONE_RADIUS2)])
        events = []
        cone_lists = []
        for _ in range(count):
            event_tracks, event_cones = template_event(run, cfg, run.random.choice([9, 11, CAPACITY, CAPACITY]), parity)
            events.append(event_tracks)
            cone_lists.append(event_cones)

        # Every order pattern in every slot
        for shift in range(len(ORDER_PATTERNS)):
            event_tracks, event_cones = order_event(run, cfg, shift)
            events.append(event_tracks)
            cone_lists.append(event_cones)
        tracks = track_stream(events)
        cones, _ = cone_stream(tracks, cone_lists, "mixed", run.random)
        run.begin_phase(tracks, cones)
        phase = run.end_phase()

        # Every loaded slot holds the members of its template
        for event in phase["events"]:
            for engine in event["engines"]:
                for slot in engine["slots"]:
                    if slot["N"] == 1 and parity == 1:
                        assert slot["L"] == cfg.lcut[0], slot["L"]
                        single += 1
                    elif slot["N"] and slot["N"] % 2 == parity:
                        assert slot["L"] == cfg.lcut[slot["N"] - 1], (slot["N"], slot["L"])
                        tagged += 1
                    elif slot["N"]:
                        assert slot["L"] == cfg.lcut[slot["N"] - 1] - 1, (slot["N"], slot["L"])
                        untagged += 1
        assert all(event["cones"] == len(cone_lists[index]) for index, event in enumerate(phase["events"]))
    print(f"  template: {tagged} slots tagged at their exact sums, {untagged} one below their cut, "
          f"{single} of one track at L_CUT[0] and untagged")


# Two-track rule: a cone of fewer than two tracks is never tagged, whatever L_CUT[0] holds

SINGLE_HIGH = 30
PAIR_LOW = 31
FULL_LOW = 32
TWO_TRACK_KINDS = ["empty", "single", "single_high", "pair", "pair_low", "full", "full_low", "crowd", "crowd_low"]
TWO_TRACK_TAGGED = {"pair", "full", "crowd"}


def two_track_config(start, neighbours):
    """Template tables with three more log-probability entries, and cuts on the exact sums of N = 2 and 16.

    With neighbours 0 every other cut is 0, so N = 1 passes L_CUT[0] by any sum and a wrong cut index
    tags a sum below its own cut. With neighbours 0xFFFF, L_CUT[0] is the sum of a rank 1 track alone
    and a wrong index clears a tag.
    """
    cfg = template_config(start, 0)
    rank = [None] + [cfg.logprob[template_significance(count) >> 2][0] for count in range(1, 17)]
    cfg.logprob[SINGLE_HIGH] = (2000, 2010)
    cfg.logprob[PAIR_LOW] = (rank[2] - 1, rank[2])
    cfg.logprob[FULL_LOW] = (rank[16] - 1, rank[16])
    cfg.lcut = [neighbours] * 16
    if neighbours:
        cfg.lcut[0] = rank[1]
    cfg.lcut[1] = rank[1] + rank[2]
    cfg.lcut[15] = sum(rank[1:17])
    return cfg


def cone_members(run, cfg, axis, values):
    """Members of the given significances on the edge and inside a cone, and the expected N and L."""
    places = list(TEMPLATE_EDGE[:min(len(values), len(TEMPLATE_EDGE))])
    places += [inside_place(run) for _ in range(len(values) - len(places))]
    tracks = [place_track(run, cfg, axis, place, value) for place, value in zip(places, values)]
    kept = sorted(values, reverse=True)[:model.LIST_LENGTH]
    return tracks, len(kept), sum(cfg.logprob[value >> 2][0] for value in kept)


def two_track_members(run, cfg, axis, kind):
    """Track words of one cone of the given kind, and its expected N and L."""
    full = [template_significance(count) for count in range(1, 17)]
    low = full[:15] + [4 * FULL_LOW + 2]
    values = {
        "empty": [],
        "single": full[:1],
        "single_high": [4 * SINGLE_HIGH + 2],
        "pair": full[:2],
        "pair_low": [full[0], 4 * PAIR_LOW + 2],
        "full": full,
        "full_low": low,
        "crowd": full + [template_significance(count) for count in range(17, 21)],
        "crowd_low": low + [template_significance(count) for count in range(17, 21)],
    }[kind]
    tracks, count, total = cone_members(run, cfg, axis, values)

    # Add a track just outside and one below the quality cut, which must leave N at 1
    if kind == "single":
        tracks.append(place_track(run, cfg, axis, run.random.choice(TEMPLATE_OUTSIDE), full[0]))
        tracks.append(place_track(run, cfg, axis, inside_place(run), full[0], run.random.randrange(cfg.quality_min)))
    return tracks, count, total


def two_track_phase(run, start):
    """Every kind of cone in every slot, once with the other cuts at 0xFFFF and once at 0."""
    counts = {kind: 0 for kind in TWO_TRACK_KINDS}
    for neighbours in (0xFFFF, 0):
        cfg = two_track_config(start, neighbours)
        run.configure(cfg, readback=[(0, L_CUT), (0, L_CUT + 1), (0, L_CUT + 15), (0, LOGPROB + PAIR_LOW)])
        events = []
        cone_lists = []
        plans = []
        for shift in range(len(TWO_TRACK_KINDS)):
            axes = template_axes(run, CAPACITY)
            tracks = []
            plan = []
            for index, axis in enumerate(axes):
                kind = TWO_TRACK_KINDS[(index + shift) % len(TWO_TRACK_KINDS)]
                members, count, total = two_track_members(run, cfg, axis, kind)
                tracks.extend(members)
                plan.append((kind, count, total))
            run.random.shuffle(tracks)
            events.append(tracks)
            cone_lists.append([model.cone_word(*axis) for axis in axes])
            plans.append(plan)
        tracks = track_stream(events)
        cones, kept = cone_stream(tracks, cone_lists, "mixed", run.random)
        assert [len(item) for item in kept] == [CAPACITY] * len(events)
        run.begin_phase(tracks, cones)
        phase = run.end_phase()

        # Check that each planned slot shows its own tag in the decision word
        assert len(phase["events"]) == len(plans)
        for event, plan in zip(phase["events"], plans):
            fields = model.decode_decision(event["decision"])
            assert fields["cone_count"] == CAPACITY, fields
            for index, (kind, count, total) in enumerate(plan):
                slot = event["engines"][index % model.ENGINES]["slots"][index // model.ENGINES]
                assert slot["valid"] and slot["N"] == count and slot["L"] == total, (kind, slot["N"], slot["L"])
                if count == 1:
                    assert total >= cfg.lcut[0], (kind, total, cfg.lcut[0])
                elif count:
                    assert total in (cfg.lcut[count - 1], cfg.lcut[count - 1] - 1), (kind, total)
                assert (fields["tag"] >> index) & 1 == int(kind in TWO_TRACK_TAGGED), (kind, f"{fields['tag']:03x}")
                counts[kind] += 1
    print("  two-track rule: " + ", ".join(f"{counts[kind]} {kind}" for kind in TWO_TRACK_KINDS)
          + f", tagged only {sorted(TWO_TRACK_TAGGED)}")


def count_phase(run, over, tagged):
    """Template cones with each N from 1 to 16 once in every slot, each sum at or over its cut in over.

    With tagged, every cone of two tracks or more must be tagged, otherwise no cone may be.
    """
    cfg = run.cfg
    full = [template_significance(count) for count in range(1, 17)]

    # Each N from 1 to 16 once in every slot
    events = []
    cone_lists = []
    plans = []
    for shift in range(16):
        axes = template_axes(run, CAPACITY)
        tracks = []
        plan = []
        for index, axis in enumerate(axes):
            members, count, total = cone_members(run, cfg, axis, full[:(index + shift) % 16 + 1])
            assert total >= over[count - 1]
            tracks.extend(members)
            plan.append((count, total))
        run.random.shuffle(tracks)
        events.append(tracks)
        cone_lists.append([model.cone_word(*axis) for axis in axes])
        plans.append(plan)
    tracks = track_stream(events)
    cones, kept = cone_stream(tracks, cone_lists, "mixed", run.random)
    assert [len(item) for item in kept] == [CAPACITY] * len(events)
    run.begin_phase(tracks, cones)
    phase = run.end_phase()
    assert len(phase["events"]) == len(plans)
    for event, plan in zip(phase["events"], plans):
        fields = model.decode_decision(event["decision"])
        assert fields["cone_count"] == CAPACITY, fields
        for index, (count, total) in enumerate(plan):
            slot = event["engines"][index % model.ENGINES]["slots"][index // model.ENGINES]
            assert slot["valid"] and slot["N"] == count and slot["L"] == total, (count, slot["N"], slot["L"])
            assert (fields["tag"] >> index) & 1 == int(tagged and count >= 2), (count, f"{fields['tag']:03x}")
    return len(plans) * CAPACITY


def reset_cut_phase(run):
    """A core reset after low cuts: L_CUT reads 0xFFFF again, and no cone of any N is tagged."""
    low = run.cfg.lcut
    run.core_reset()
    target = copy.deepcopy(run.cfg)
    target.radius2 = [TEMPLATE_RADIUS * TEMPLATE_RADIUS] * 4
    target.et_min = TEMPLATE_ET_MIN
    target.quality_min = 4
    run.configure(target, readback=[(0, L_CUT), (0, L_CUT + 1), (0, L_CUT + 15), (0, CONE_CUTS)])
    assert run.cfg.lcut == DEFAULT.lcut
    slots = count_phase(run, low, tagged=False)
    print(f"  reset cuts: {slots} slots of N = 1 to 16 over the cuts before the reset, none tagged")


# Equal smallest entries: a LOGPROB write inside an event gives one significance two log-probabilities

TIE_ADDRESS = 5
TIE_LARGER = (6, 7)
TIE_VALUES = (84, 40)


def tie_phase(run):
    """Two events whose lists fill with one significance before and after a LOGPROB write, then take two larger."""
    cfg = template_config(run.cfg, 0)
    tie = 4 * TIE_ADDRESS + 2
    larger = [4 * address + 2 for address in TIE_LARGER]
    high, low = TIE_VALUES
    lp_larger = sum(cfg.logprob[address][0] for address in TIE_LARGER)

    # Of the equal smallest, the newest go first: 8 old and 6 new entries stay with the two larger ones
    cfg.logprob[TIE_ADDRESS] = (high, cfg.logprob[TIE_ADDRESS][1])
    cfg.lcut[15] = 8 * high + 6 * low + lp_larger
    run.configure(cfg, readback=[(0, L_CUT + 15), (0, LOGPROB + TIE_ADDRESS)])
    window = int((16 + 24) * RING_NS / CLK_NS)
    gap = window + 2 * 40 + model.INPUT_LATENCY

    events = []
    cone_lists = []
    changes = []
    edge = 0
    for new in (low, high):
        axes = template_axes(run, CAPACITY)
        first = [place_track(run, cfg, axis, inside_place(run), tie) for axis in axes for _ in range(8)]
        second = [place_track(run, cfg, axis, inside_place(run), tie) for axis in axes for _ in range(8)]
        second += [place_track(run, cfg, axis, inside_place(run), t) for axis in axes for t in larger]
        run.random.shuffle(first)
        run.random.shuffle(second)
        events.append((first, second))
        cone_lists.append([model.cone_word(*axis) for axis in axes])
        edge += len(first)
        changes.append((edge, new))
        edge += gap + len(second)

    # Tracks, with a gap inside each event over which the write may commit
    tracks = []
    for first, second in events:
        tracks.extend((1, 0, word) for word in first)
        tracks.extend([IDLE] * gap)
        tracks.extend((1, 0, word) for word in second)
        tracks[-1] = (1, 1, tracks[-1][2])
    cones, _ = cone_stream(tracks, cone_lists, "early")
    run.begin_phase(tracks, cones)
    for edge, new in changes:
        run.at_cycle(edge + 40)
        index = run.write_frame(0, LOGPROB + TIE_ADDRESS, new | cfg.logprob[TIE_ADDRESS][1] << 16)
        run.send(index)
    boundaries = [edge + gap // 2 for edge, _ in changes]

    def decide(number, event, result, all_tracks, offset):
        """The decision with each track looked up in the table of its side of the write."""
        tables = []
        for value in TIE_VALUES if number == 0 else TIE_VALUES[::-1]:
            table = copy.deepcopy(cfg)
            table.logprob[TIE_ADDRESS] = (value, cfg.logprob[TIE_ADDRESS][1])
            tables.append(table)
        entries = []
        for entry in result.entries:
            if entry["event"] == event["event"] and entry["kind"] == "track":
                side = int(entry["sample"] - offset >= boundaries[number])
                entries.append(dict(model.track_entry(all_tracks[entry["sample"]][2], tables[side]), empty=0))
        engines = [model.engine_results(entries, event["slots"][engine], engine, cfg) for engine in range(4)]
        for engine in engines:
            for slot in engine["slots"]:
                assert slot["N"] == 16 and slot["L"] in (cfg.lcut[15], 8 * low + 6 * high + lp_larger), slot["L"]
        return model.decision_word(engines, event["cones"], event["cone_overflow"], event["track_loss"], cfg.lcut)

    phase = run.end_phase(decide=decide)
    tags = [event["decision"] & 0xFFF for event in phase["events"]]
    assert tags == [0xFFF, 0], [f"{tag:03x}" for tag in tags]
    print("  ties: every slot replaces the newest of its equal smallest entries")


def run_config_write():
    """Table writes and L_CUT writes while tracks flow."""
    run = Run("config_write", 606)
    run.power_up()
    det = run.detector
    cfg = Config()
    det.tables(cfg, pt_bins=(2,))
    det.registers(cfg)
    del cfg.logprob[Detector.LOGPROB_FAR]
    run.configure(cfg)

    # Later tables: a new momentum bin, a changed entry and the far log-probability entry
    later = copy.deepcopy(cfg)
    det.tables(later, pt_bins=(2, 5))
    changed = 2 << 5 | 1
    later.resolution[changed] = round(later.resolution[changed] * 0.8)
    table_writes = config_writes(cfg, later)
    neutral = copy.deepcopy(cfg)
    del neutral.resolution[changed]
    lcut_later = copy.deepcopy(later)
    for index in (1, 2, 3):
        lcut_later.lcut[index] -= 120
    lcut_writes = config_writes(later, lcut_later)

    def traffic(configs, cycles=None, count=None, pt_bins=(2,), far=0.02, outside=0.1):
        events = []
        cone_lists = []
        while (count is not None and len(events) < count) or \
                (cycles is not None and sum(max(1, len(item)) for item in events) < cycles):
            size = run.random.choice([1, 2, 3, 8, 20, 40])
            event_tracks, event_cones = det.event(size, run.random.randrange(1, 9), configs, pt_bins=pt_bins,
                                                  far=far, outside=outside)
            events.append(event_tracks)
            cone_lists.append(event_cones)
        return events, cone_lists

    def window(writes):
        top = sum(1 for hop, _, _ in writes if hop == 0)
        return int((16 * max(top, 1) + 24) * RING_NS / CLK_NS) + 40

    # The tracks around a table write use none of the written entries, the cones around
    # an L_CUT write are outside the tracker, so neither event depends on the commit cycle
    before = traffic([cfg], count=20, far=0.0)
    around = traffic([neutral], cycles=window(table_writes) + 200, far=0.0)
    after = traffic([later], count=30, pt_bins=(2, 5))
    around_lcut = traffic([later], cycles=window(lcut_writes) + 200, pt_bins=(2, 5), outside=1.0)
    after_lcut = traffic([lcut_later], count=30, pt_bins=(2, 5))
    parts = [before, around, after, around_lcut, after_lcut]
    events = [item for part in parts for item in part[0]]
    cone_lists = [item for part in parts for item in part[1]]
    tracks = track_stream(events)
    cones, _ = cone_stream(tracks, cone_lists, "mixed", run.random)
    layout = stream_layout(tracks)
    table_cycle = layout[len(before[0])][0] + 80
    lcut_cycle = layout[len(before[0]) + len(around[0]) + len(after[0])][0] + 80
    run.begin_phase(tracks, cones)
    run.change_during_phase(table_cycle, table_writes)
    run.change_during_phase(lcut_cycle, lcut_writes)
    run.end_phase()
    run.configure(run.cfg, readback=[(0, RESOLUTION + changed), (0, L_CUT + 2), (0, LOGPROB + 255)])
    tie_phase(run)
    run.configure(run.cfg, readback=[(0, LOGPROB + TIE_ADDRESS)])
    run.save()


def mixed_traffic(run, count, configs, sizes=(0, 1, 3, 10, 30, 60), gaps=False):
    events = []
    cone_lists = []
    for _ in range(count):
        event_tracks, event_cones = run.detector.event(run.random.choice(sizes), run.random.randrange(0, CAPACITY + 1),
                                                       configs)
        events.append(event_tracks)
        cone_lists.append(event_cones)
    gap_list = [run.random.choice([0, 0, 2]) for _ in events] if gaps else None
    tracks = track_stream(events, gap_list)
    cones, _ = cone_stream(tracks, cone_lists, "mixed", run.random)
    return tracks, cones


def run_core_reset():
    """Core resets with random tables and a full buffer of random entries, and in mid-traffic."""
    run = Run("core_reset", 707)
    run.power_up()

    # Every table entry random, then a buffer full of random entries, cut by the reset
    run.random_tables()
    run.scramble(mode=SCRAMBLE_TRACKS)
    run.wait_clk(1400)
    run.core_reset()
    run.wait_ring(4)
    run.table_sample(24)
    cfg = copy.deepcopy(run.cfg)
    run.detector.tables(cfg)
    run.detector.registers(cfg)
    run.configure(cfg)

    # Reset inside an event, with ring reads on the way to the engines
    tracks, cones = mixed_traffic(run, 40, [cfg, reset_registers(cfg)])
    run.begin_phase(tracks, cones)
    layout = stream_layout(tracks)
    cut = layout[25][0] + 3
    run.at_cycle(cut - 200)
    first = len(run.frames)
    # The read reaches engine 1 before the reset and engine 2 after it
    run.read_frame(2, CONE_RADIUS2, mode=MODE_EXPECT | status_mask(STATUS_RESET, STATUS_BUSY))
    run.read_frame(3, DISPLACED_MIN, value=DEFAULT.displaced_min[2],
                   mode=MODE_EXPECT | status_mask(STATUS_RESET, STATUS_BUSY))
    run.send(first, first + 1)
    run.reset_during_phase(cut)

    # First event in the first cycle of acceptance, registers at their defaults
    tracks, cones = mixed_traffic(run, 30, [run.cfg])
    assert tracks[0][0] or tracks[0][1]
    run.begin_phase(tracks, cones, at_acceptance=True)
    run.end_phase()
    engine_registers = [(hop, address) for hop in range(1, RING_NODES) for address in (CONE_RADIUS2, DISPLACED_MIN)]
    run.configure(run.cfg, readback=[(0, BEAM_SPOT), (0, L_CUT)] + engine_registers)

    # Configuration again, and traffic that checks it
    run.configure(cfg)
    tracks, cones = mixed_traffic(run, 30, [cfg], gaps=True)
    run.begin_phase(tracks, cones)
    run.end_phase()
    run.table_sample(8)
    run.save()


def run_ring_reset():
    """A ring reset in mid-traffic leaves the decisions alone, and a frame in the first allowed cycle."""
    run = Run("ring_reset", 808)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg)
    run.random_accesses()
    tracks, cones = mixed_traffic(run, 60, [cfg])
    run.begin_phase(tracks, cones)

    # Frames on the ring at the reset are lost and the registers stay
    run.at_cycle(300)
    first = len(run.frames)
    run.read_frame(0, BEAM_SPOT, mode=MODE_IGNORE)
    run.read_frame(1, CONE_RADIUS2, mode=MODE_IGNORE)
    run.read_frame(2, DISPLACED_MIN, mode=MODE_IGNORE)
    run.send(first, first + 2)
    run.emit(OP_WAIT_FRAME, first + 2, 0)
    run.wait_ring(3, 20000)
    run.ring_reset()
    first = len(run.frames)
    run.read_frame(0, L_CUT + 4)
    run.read_frame(3, CONE_RADIUS2)
    run.read_frame(4, DISPLACED_MIN)
    run.send(first, first + 2)

    # Again during a write to an engine, which then holds either value
    run.at_cycle(1000)
    run.random_accesses()
    first = len(run.frames)
    old = cfg.displaced_min[1]
    run.write_frame(2, DISPLACED_MIN, 40, mode=MODE_IGNORE, apply=False)
    run.send(first)
    run.emit(OP_WAIT_FRAME, first, 0)
    run.wait_ring(8, 30000)
    run.ring_reset()
    first = len(run.frames)
    run.read_frame(2, DISPLACED_MIN, value=40, alt_value=old)
    run.read_frame(0, TRACK_CUTS)
    run.send(first, first + 1)
    run.end_phase()
    run.ring_idle()
    register_fields(run)
    close_frames(run)
    slow_core_frames(run)
    run.save()


def register_fields(run):
    """Every register written with two patterns and read back, unlisted addresses included, then restored."""
    saved = copy.deepcopy(run.cfg)
    top = [STATUS, BEAM_SPOT, TRACK_CUTS, CONE_CUTS, 0x0004, 0x000F, L_CUT, L_CUT + 9, 0x0020, 0x0FFF,
           RESOLUTION + 1023, 0x1400, LOGPROB + 200, 0x2100, 0xFFFF]
    engine = [CONE_RADIUS2, DISPLACED_MIN, 0x0002, 0x0100, 0xFFFF]
    requests = [(0, address) for address in top] + [(hop, address) for hop in range(1, RING_NODES) for address in engine]
    for pattern in (0xFFFF_FFFF, 0x5A5A_A5A5):
        first = len(run.frames)
        for hop, address in interleave(requests):
            run.write_frame(hop, address, pattern)
        for hop, address in interleave(requests):
            run.read_frame(hop, address)
        run.send(first, len(run.frames) - 1)
        run.ring_idle()
    run.configure(saved)


def close_frames(run):
    """Frames to one node closer than the specification's spacing: the second answers done, or busy and unchanged."""
    busy = MODE_EXPECT | MODE_CLOSE | status_mask(STATUS_BUSY)
    for hop in range(RING_NODES):
        address = BEAM_SPOT if hop == 0 else DISPLACED_MIN
        first = len(run.frames)
        run.write_frame(hop, address, 0x0123_0456 if hop == 0 else 0x700 + hop)
        run.read_frame(hop, address, mode=busy, filler=0x5A5A_5A5A)
        run.read_frame(hop, address)
        run.read_frame(hop, TRACK_CUTS if hop == 0 else CONE_RADIUS2, mode=busy, filler=0xA5A5_A5A5)
        run.send(first, first + 3)

    # Write right after a write: the second is taken, or refused with busy
    for hop in range(RING_NODES):
        address = BEAM_SPOT if hop == 0 else DISPLACED_MIN
        old = 0x0234_0567 if hop == 0 else 0x600 + hop
        new = 0x0345_0678 if hop == 0 else 0x500 + hop
        first = len(run.frames)
        run.write_frame(hop, address, old)
        run.write_frame(hop, address, new, mode=busy, apply=False)
        run.read_frame(hop, address, value=new, alt_value=old)
        run.send(first, first + 2)
    run.ring_idle()


SLOW_CLK_NS = 400


def slow_core_frames(run):
    """Frames with the core clock at a quarter of the ring clock's rate, so the core side is late."""
    late = MODE_EXPECT | status_mask(STATUS_BUSY)
    run.emit(OP_CORE_PERIOD, int(SLOW_CLK_NS * 1000))
    run.wait_ring(20)
    for hop in range(RING_NODES):
        other = (hop + 1) % RING_NODES

        # Post a write, then pass another node's address through this node before the core takes it
        address = TRACK_CUTS if hop == 0 else DISPLACED_MIN
        data = 0x9 if hop == 0 else 0x7F0 - hop
        first = run.write_frame(hop, address, data)
        run.read_frame(other, STATUS if other == 0 else CONE_RADIUS2, mode=late)
        run.send(first, first + 1)
        run.ring_idle()
        run.wait_ring(100)

        # Read it back at once: busy while the data is late, else the new value
        first = run.read_frame(hop, address, mode=late)
        run.send(first)
        run.ring_idle()
        run.wait_ring(100)
    run.emit(OP_CORE_PERIOD, 0)
    run.wait_ring(20)

    # Every posted write went to its own address
    first = len(run.frames)
    for hop in range(RING_NODES):
        for address in ((STATUS, TRACK_CUTS) if hop == 0 else (CONE_RADIUS2, DISPLACED_MIN)):
            run.read_frame(hop, address)
    run.send(first, len(run.frames) - 1)
    run.ring_idle()


def run_both_resets():
    """Both resets at their minimum length at power-up, in mid-traffic, overlapping and in every cycle of transfers."""
    run = Run("both_resets", 909)
    run.power_up(first_frame_at_once=True)
    cfg = full_config(run.detector)

    # The first frame goes in the first allowed ring cycle after the power-up reset
    run.configure(cfg, readback=[(0, TRACK_CUTS)])
    tracks, cones = mixed_traffic(run, 40, [cfg, reset_registers(cfg)], sizes=(0, 1, 2, 5, 20, 50))
    run.begin_phase(tracks, cones)
    layout = stream_layout(tracks)
    cut = layout[20][0] + 1
    run.at_cycle(cut - 40)
    first = len(run.frames)
    run.write_frame(1, DISPLACED_MIN, 30, mode=MODE_IGNORE, apply=False)
    run.send(first)
    run.reset_during_phase(cut, ring=True)

    # Event in the first cycle of acceptance, frame in the first allowed ring cycle
    first = len(run.frames)
    run.read_frame(1, DISPLACED_MIN)
    run.send(first)
    tracks, cones = mixed_traffic(run, 30, [run.cfg], sizes=(0, 1, 2, 5, 20, 50))
    run.begin_phase(tracks, cones, at_acceptance=True)
    run.end_phase()
    run.configure(cfg)
    tracks, cones = mixed_traffic(run, 20, [cfg], sizes=(0, 1, 2, 5, 20, 50))
    run.begin_phase(tracks, cones)
    run.end_phase()
    run.ring_idle()

    # Core reset in test mode, which bypasses the synchronizers: every node still answers core in reset
    run.close_timeline()
    run.emit(OP_CORE_RESET, 0)
    run.emit(OP_SCAN_MODE, 1)
    run.wait_ring(4)
    first = len(run.frames)
    for hop in range(RING_NODES):
        address = BEAM_SPOT if hop == 0 else CONE_RADIUS2
        run.frame(request(hop, CMD_WRITE, address, 0x33), response(hop, CMD_WRITE, STATUS_RESET, address, 0x33))
        run.frame(request(hop, CMD_READ, address, 0xC3), response(hop, CMD_READ, STATUS_RESET, address, 0xC3))
    run.send(first, len(run.frames) - 1)
    run.ring_idle()
    run.emit(OP_SCAN_MODE, 0)
    run.wait_ring(4)
    run.emit(OP_CORE_RESET, 1)
    run.cfg = reset_registers(run.cfg)
    run.status = 0
    run.new_timeline()

    # Functional mode again, with the registers at their defaults
    tracks, cones = mixed_traffic(run, 20, [run.cfg], sizes=(0, 1, 2, 5, 20, 50))
    run.begin_phase(tracks, cones, at_acceptance=True)
    run.end_phase()
    run.configure(run.cfg, readback=[(0, BEAM_SPOT), (1, CONE_RADIUS2), (4, DISPLACED_MIN)])
    both_sweeps(run)
    for lead_ns, core_first in ((100, True), (300, True), (100, False), (300, False)):
        staggered_resets(run, lead_ns, core_first)
    stopped_clock_reset(run)
    stopped_clock_loads(run)
    run.save()


def both_sweeps(run):
    """Both resets together in every core cycle of a table write and of an engine write, with random traffic."""
    trials = itertools.count()

    def both_trial(sweep, offset):
        if next(trials) % 8 == 0:
            run.random_accesses()
        sweep_trial(run, sweep, offset, scramble=True)
        run.core_reset(ring=True)

    table_sweep(run, RESOLUTION + (5 << 5 | 1), 0x2B3C, 0xD4C5, both_trial, mode=MODE_IGNORE, idle=True)
    for offset in hop_sweep(WRITE_SWEEP, 3):
        sweep = run.write_frame(3, DISPLACED_MIN, 0x0F0F, mode=MODE_IGNORE, apply=False)
        both_trial(sweep, offset)
        check = run.read_frame(3, DISPLACED_MIN)
        run.send(check)
        run.ring_idle()


def staggered_resets(run, lead_ns, core_first):
    """Overlapping resets of the minimum length, one asserted and released lead_ns after the other.

    Then a frame to every node and, when the core reset is released last, an event in its first
    cycle of acceptance."""
    run.close_timeline()
    first, second = (OP_CORE_RESET, OP_RING_RESET) if core_first else (OP_RING_RESET, OP_CORE_RESET)
    run.emit(first, 0)
    run.wait_ns(lead_ns)
    run.emit(second, 0)
    run.wait_ns(RESET_NS - lead_ns)
    run.emit(first, 1)
    run.wait_ns(lead_ns)
    run.emit(second, 1)
    run.cfg = reset_registers(run.cfg)
    run.status = 0
    run.new_timeline()
    frames = len(run.frames)
    for hop in range(RING_NODES):
        run.read_frame(hop, BEAM_SPOT if hop == 0 else CONE_RADIUS2)
    run.send(frames, len(run.frames) - 1)
    tracks, cones = mixed_traffic(run, 12, [run.cfg], sizes=(0, 1, 2, 5, 20))
    if core_first:
        run.wait_clk(24)
    run.begin_phase(tracks, cones, at_acceptance=not core_first)
    run.end_phase()
    run.ring_idle()


def stopped_clock_reset(run):
    """A core reset in test mode with clk stopped from before its assertion to after its release.

    The reset then acts through its asynchronous assertion alone. It cuts a run of empty events, so
    the buffer is read in every cycle, and a register that kept its value would add an entry.
    Every cut is 0 before the reset, so a cut that kept its value would tag a cone after it.
    """
    # Set every cut to 0, so that every cone of two tracks or more is tagged
    low = template_config(run.cfg, 0)
    low.lcut = [0] * 16
    run.configure(low, readback=[(0, L_CUT + 4), (0, CONE_CUTS), (4, CONE_RADIUS2)])
    slots = count_phase(run, low.lcut, tagged=True)
    print(f"  stopped clock: {slots} slots of N = 1 to 16 at cuts of 0, tagged from N = 2")

    events = [[] for _ in range(300)]
    tracks = track_stream(events)
    cones, _ = cone_stream(tracks, events, "early")
    run.begin_phase(tracks, cones)
    stopped_clock_cut(run, 200)
    tracks, cones = mixed_traffic(run, 20, [run.cfg], sizes=(0, 1, 2, 5, 20))
    run.begin_phase(tracks, cones)
    run.end_phase()
    run.configure(run.cfg, readback=[(0, STATUS), (2, DISPLACED_MIN)])

    # Restore the cone radius and leave L_CUT at its defaults, so that no cone is tagged
    target = copy.deepcopy(run.cfg)
    target.radius2 = [TEMPLATE_RADIUS * TEMPLATE_RADIUS] * 4
    run.configure(target, readback=[(0, L_CUT + index) for index in range(16)])
    assert run.cfg.lcut == DEFAULT.lcut
    slots = count_phase(run, low.lcut, tagged=False)
    print(f"  stopped clock: {slots} slots of N = 1 to 16 at the default cuts, none tagged")


def stopped_clock_cut(run, cycle):
    """End the open phase with a core reset in test mode, with clk held low from its last edge, the
    given phase cycle, to after the release. The next phase can begin 43 edges after clk restarts."""
    run.at_cycle(cycle)
    run.phase["cut"] = cycle
    run.end_phase(wait=False)
    run.close_timeline()
    run.emit(OP_CORE_CLOCK, 0)
    run.emit(OP_SCAN_MODE, 1)
    run.emit(OP_CORE_RESET, 0)
    run.wait_ns(RESET_NS)
    run.emit(OP_CORE_RESET, 1)
    run.wait_ns(RESET_NS / 4)
    run.emit(OP_CORE_CLOCK, 1)
    run.wait_clk(3)
    run.emit(OP_SCAN_MODE, 0)
    run.cfg = reset_registers(run.cfg)
    run.status = 0
    run.new_timeline()
    run.wait_clk(40)


LOAD_CUTS = range(7)


def stopped_clock_loads(run):
    """Stopped-clock core resets 0 to 6 edges after every engine loads a full set at one edge.

    Each reset cuts a load burst (events C and D of the load bursts of cones_lead) while the loads
    are on their way to the cone sets. The four events after it, one in each set, have no cones and
    a track of significance 60 at every axis of C and D, so a cone set that kept or took one of those
    cones raises displaced_max above 0 at the register defaults (DISPLACED_MIN of 48).
    """
    run.core_reset()
    cfg = run.cfg
    assert BURST_SIGNIFICANCE >= max(cfg.displaced_min)
    tracks_of = quality_tracks(run, cfg)
    cone = loaded_cones(run, cfg)
    for delay in LOAD_CUTS:
        tracks, cones = model.load_burst_streams(CAPACITY, 1, tracks_of, cone)

        # Every engine loads all of C's cones at one edge, and D's from the next edge on
        loads = {}
        for load in simulate(tracks, cones, cfg).loads:
            loads.setdefault((load["event"], load["engine"]), set()).add(load["load"])
        assert sorted(loads) == [(k, engine) for k in (4, 5) for engine in range(model.ENGINES)], loads
        burst = min(loads[4, 0])
        assert all(loads[4, engine] == {burst} and min(loads[5, engine]) == burst + 1
                   for engine in range(model.ENGINES)), loads
        run.begin_phase(tracks, cones)
        stopped_clock_cut(run, burst + delay)

        # One event in each set, with a track at every cut cone's axis and no cones
        axes = [model.cone_fields(word) for valid, _, word in cones if valid]
        events = [[template_track(run, run.cfg, (axis["phi"] + run.random.randrange(21)) & 0xFFF,
                                  axis["eta"] + run.random.randrange(-20, 21), BURST_SIGNIFICANCE)
                   for axis in axes] for _ in range(model.CONE_SETS)]
        tracks = track_stream(events)
        cones, _ = cone_stream(tracks, [[] for _ in events], "early")
        run.begin_phase(tracks, cones)
        phase = run.end_phase(expect_events=model.CONE_SETS)
        assert all(event["decision"] == 0 for event in phase["events"])
        print(f"  stopped clock {delay} edges after a load of {len(axes)} cones: "
              f"{model.CONE_SETS} events with a track at every axis, none sees a cone")


# Core cycles after the first byte of a frame, over which the reset sweeps run: a write's request
# rises after byte 7 (56 cycles), a read's after byte 3 (24), and the specification lets a handshake
# take 8 ring cycles (64) from its request. Each node samples a byte 9 ring cycles after the one before.
WRITE_SWEEP = range(52, 124)
READ_SWEEP = range(20, 92)
HOP_CYCLES = 72
ANY_STATUS = status_mask(STATUS_DONE, STATUS_RESET, STATUS_BUSY)
NOT_DONE = status_mask(STATUS_RESET, STATUS_BUSY)


def hop_sweep(sweep, hop):
    return range(sweep.start + hop * HOP_CYCLES, sweep.stop + hop * HOP_CYCLES)


def sweep_trial(run, sweep_frame, offset_cycles, scramble=False):
    """Send a frame and wait the given core cycles from its first byte, with random traffic if asked."""
    if scramble:
        run.scramble()
    run.send(sweep_frame)
    run.emit(OP_WAIT_FRAME, sweep_frame, 0)
    run.wait_clk(offset_cycles)


def table_sweep(run, entry, old_value, new_value, hop_reset, mode=ANY_STATUS, idle=False):
    """A reset in every core cycle of a table write: the entry is then old or new, never a mix of bytes."""
    first = len(run.frames)
    run.write_frame(0, entry, old_value)
    run.send(first)
    run.ring_idle()
    old_read = register_value(run.cfg, 0, entry)
    for offset in WRITE_SWEEP:
        sweep = run.write_frame(0, entry, new_value, mode=mode, apply=False)
        hop_reset(sweep, offset)
        probe = copy.deepcopy(run.cfg)
        apply_write(probe, 0, entry, new_value)
        check = run.read_frame(0, entry, value=register_value(probe, 0, entry), alt_value=old_read)
        restore = run.write_frame(0, entry, old_value)
        run.send(check, restore)
        if idle:
            run.ring_idle()


def run_handshake_core():
    """A core reset in every core cycle of ring writes and reads, with random traffic, and frames to a node in reset."""
    run = Run("handshake_core", 1010)
    run.power_up()
    entry = RESOLUTION + (5 << 5 | 3)
    other = RESOLUTION + (5 << 5 | 4)
    first = len(run.frames)
    run.write_frame(0, other, 0x0F0F)
    run.send(first)
    run.ring_idle()

    trials = itertools.count()

    def core_trial(sweep, offset):
        if next(trials) % 8 == 0:
            run.random_accesses()
        sweep_trial(run, sweep, offset, scramble=True)
        run.core_reset()
        run.wait_ring(4)

    # Table writes: the resolution entry spans two SRAMs, the log-probability entry one
    table_sweep(run, entry, 0x1E2D, 0xC3B4, core_trial)
    table_sweep(run, LOGPROB + 77, 0x0123_0456, 0x0FED_0CBA, core_trial)

    # Register writes at the top and in engine 1: at their defaults after the reset, so never executed after the release
    for hop, address, data, sweep_range in ((0, BEAM_SPOT, 0x0123_0456, WRITE_SWEEP),
                                            (2, DISPLACED_MIN, 0x0ABC, hop_sweep(WRITE_SWEEP, 2))):
        for offset in sweep_range:
            sweep = run.write_frame(hop, address, data, mode=ANY_STATUS, apply=False)
            core_trial(sweep, offset)
            check = run.read_frame(hop, address)
            run.send(check)

    # Reads of a table entry and of an engine register: the right data, or a status that says it was not read
    for hop, address, sweep_range in ((0, other, READ_SWEEP), (2, CONE_RADIUS2, hop_sweep(READ_SWEEP, 2))):
        for offset in sweep_range:
            sweep = run.read_frame(hop, address, mode=MODE_EXPECT | NOT_DONE)
            core_trial(sweep, offset)
            check = run.read_frame(hop, address)
            run.send(check)
    run.ring_idle()

    # Frames to every node while the core is in reset
    run.close_timeline()
    run.emit(OP_CORE_RESET, 0)
    run.wait_ring(4)
    first = len(run.frames)
    for hop in range(RING_NODES):
        address = BEAM_SPOT if hop == 0 else CONE_RADIUS2
        run.frame(request(hop, CMD_WRITE, address, 0x55), response(hop, CMD_WRITE, STATUS_RESET, address, 0x55))
        run.frame(request(hop, CMD_READ, address, 0xA5), response(hop, CMD_READ, STATUS_RESET, address, 0xA5))
    run.send(first, len(run.frames) - 1)
    run.ring_idle()
    run.emit(OP_CORE_RESET, 1)
    run.cfg = reset_registers(run.cfg)
    run.new_timeline()
    run.wait_ring(4)
    first = len(run.frames)
    run.read_frame(0, BEAM_SPOT)
    run.read_frame(1, CONE_RADIUS2)
    run.read_frame(0, entry)
    run.send(first, first + 2)
    run.ring_idle()
    run.save()


def run_handshake_ring():
    """A ring reset in every core cycle of ring writes and reads, each followed by a frame at the first allowed edge."""
    run = Run("handshake_ring", 1111)
    run.power_up()

    # The core runs random traffic through every sweep, and each node's held access is made random
    # before every eighth trial
    run.scramble()

    trials = itertools.count()

    def ring_trial(sweep, offset):
        if next(trials) % 8 == 0:
            run.random_accesses()
        sweep_trial(run, sweep, offset)
        run.ring_reset()

    # Register writes at the top and in engine 0: the old or the new value
    for hop, address, sweep_range in ((0, BEAM_SPOT, WRITE_SWEEP), (1, DISPLACED_MIN, hop_sweep(WRITE_SWEEP, 1))):
        old_read = register_value(run.cfg, hop, address)
        for offset in sweep_range:
            data = run.random.getrandbits(32)
            probe = copy.deepcopy(run.cfg)
            apply_write(probe, hop, address, data)
            new_read = register_value(probe, hop, address)
            sweep = run.write_frame(hop, address, data, mode=MODE_IGNORE, apply=False)
            ring_trial(sweep, offset)
            check = run.read_frame(hop, address, value=new_read, alt_value=old_read)
            settle = run.write_frame(hop, address, data)
            run.send(check, settle)
            run.ring_idle()
            old_read = new_read

    # Resolution write, which spans two SRAMs
    entry = RESOLUTION + (2 << 5 | 6)
    table_sweep(run, entry, 0x5A69, 0x96A5, ring_trial, mode=MODE_IGNORE, idle=True)

    # Reads of an engine register and of a table entry
    for hop, address, sweep_range in ((1, CONE_RADIUS2, hop_sweep(READ_SWEEP, 1)), (0, entry, READ_SWEEP)):
        for offset in sweep_range:
            sweep = run.read_frame(hop, address, mode=MODE_IGNORE)
            ring_trial(sweep, offset)
            check = run.read_frame(hop, address)
            run.send(check)
            run.ring_idle()

    # End the random traffic with a core reset
    run.core_reset()
    run.configure(run.cfg, readback=[(0, BEAM_SPOT), (1, DISPLACED_MIN), (0, entry)])
    run.save()


def run_pairing_lost():
    """More than 1023 missed end marks set STATUS.track_pairing_lost until a core reset."""
    run = Run("pairing_lost", 1212)
    run.power_up()
    cfg = full_config(run.detector)
    run.configure(cfg)
    det = run.detector
    first_tracks, first_cones = det.event(1100, 4, [cfg])
    tracks = track_stream([first_tracks] + [[]] * 1040)
    flood_end = len(tracks)
    cones = [IDLE] * (flood_end + 10)
    for index, word in enumerate(first_cones):
        cones.append((1, int(index == len(first_cones) - 1), word))
    cones.extend([IDLE] * 1000)
    cones.extend([(0, 1, 0)] * 1030)
    run.begin_phase(tracks, cones, contract=False)
    run.at_cycle(200)
    before = run.read_frame(0, STATUS, value=0)
    run.send(before)
    run.at_cycle(flood_end + 20)
    after = run.read_frame(0, STATUS, value=1)
    run.send(after)
    phase = run.end_phase()
    stats = phase["stats"]
    assert stats["track_pairing_lost"] == 1 and stats["status"] == 1, stats
    lost_edge = flood_end + model.WRITER_DELAY
    late = [event for event in phase["events"] if event["dec_cycle"] > lost_edge]
    assert late and all(event["track_loss"] for event in late)
    run.ring_idle()
    run.core_reset()
    events = []
    cone_lists = []
    for _ in range(20):
        event_tracks, event_cones = det.event(run.random.choice([0, 2, 9]), run.random.randrange(0, 9), [run.cfg])
        events.append(event_tracks)
        cone_lists.append(event_cones)
    tracks = track_stream(events)
    cones, _ = cone_stream(tracks, cone_lists, "early")
    run.begin_phase(tracks, cones, at_acceptance=True)
    phase = run.end_phase()
    assert not any(event["track_loss"] for event in phase["events"])
    run.configure(run.cfg, readback=[(0, STATUS)])

    # Cone side: the record queue fills while no track event arrives, then 1,024 cone end marks are missed
    flood = DEFAULT.record_queue_depth + 1024 + 4
    cones = [(0, 1, 0)] * flood
    events = []
    for _ in range(24):
        event_tracks, _ = det.event(run.random.choice([0, 1, 4]), 0, [run.cfg])
        events.append(event_tracks)
    tracks = [IDLE] * (flood + 10) + track_stream(events)
    run.begin_phase(tracks, cones, contract=False)
    run.at_cycle(200)
    before = run.read_frame(0, STATUS, value=0)
    run.send(before)
    run.at_cycle(flood + 20)
    after = run.read_frame(0, STATUS, value=2)
    run.send(after)
    phase = run.end_phase()
    stats = phase["stats"]
    assert stats["cone_pairing_lost"] == 1 and stats["status"] == 2, stats
    assert len(phase["events"]) == len(events) and all(event["track_loss"] for event in phase["events"])
    run.ring_idle()

    # A core reset clears the status bit and the count of missed cone end marks
    run.core_reset()
    tracks, cones = mixed_traffic(run, 20, [run.cfg], sizes=(0, 2, 9))
    run.begin_phase(tracks, cones, at_acceptance=True)
    phase = run.end_phase()
    assert not any(event["track_loss"] or event["cone_overflow"] for event in phase["events"])
    run.configure(run.cfg, readback=[(0, STATUS)])
    run.save()


RUNS = {
    "workload": run_workload,
    "cones_lead": run_cones_lead,
    "overflow": run_overflow,
    "backlog": run_backlog,
    "first_event": run_first_event,
    "config_write": run_config_write,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "both_resets": run_both_resets,
    "handshake_core": run_handshake_core,
    "handshake_ring": run_handshake_ring,
    "pairing_lost": run_pairing_lost,
}


def main():
    global CAPACITY, CASES
    parser = argparse.ArgumentParser(description="Write the testbench's case files from the reference model")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--list", action="store_true", help="print the bench's plusargs")
    parser.add_argument("--cones-per-engine", type=int, default=model.CONES_PER_ENGINE,
                        help="cone slots in each engine, as in rtl/btag_config.vh (default %(default)s)")
    parser.add_argument("--cases", default=CASES, help="folder of the case folders (default tests/cases)")
    arguments = parser.parse_args()

    # Size the model and the runs
    model.set_cones_per_engine(arguments.cones_per_engine)
    CAPACITY = model.CHIP_CONES
    CASES = os.path.abspath(arguments.cases)
    if arguments.list:
        print(" ".join(f'"+test={name}"' for name in RUNS))
        return 0
    for name in arguments.runs or RUNS:
        print(f"writing {name} at {model.CONES_PER_ENGINE} cones an engine into {CASES}")
        RUNS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
