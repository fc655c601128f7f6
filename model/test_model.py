#!/usr/bin/env python3
# Reference model checks

import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import btag_model as model
from btag_model import Config, simulate, check_contract

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Stream helpers

def idle(count):
    return [(0, 0, 0)] * count


def track_event(words):
    """Cycles of one event, one track a cycle, or a lone end mark when words is empty."""
    if not words:
        return [(0, 1, 0)]
    return [(1, int(index == len(words) - 1), word) for index, word in enumerate(words)]


def cone_event(words):
    if not words:
        return [(0, 1, 0)]
    return [(1, int(index == len(words) - 1), word) for index, word in enumerate(words)]


def place(stream, edge, items):
    while len(stream) < edge:
        stream.append((0, 0, 0))
    assert len(stream) == edge, "items overlap"
    stream.extend(items)


def some_tracks(generator, count, phi=None, eta=None):
    words = []
    for _ in range(count):
        words.append(model.track_word(generator.randrange(4096) if phi is None else phi,
                                      generator.randrange(-400, 401),
                                      generator.randrange(-1000, 1001) if eta is None else eta,
                                      generator.randrange(256), generator.randrange(4, 16)))
    return words


def some_cones(generator, count, et=200):
    return [model.cone_word(generator.randrange(4096), generator.randrange(-1000, 1001), et) for _ in range(count)]


def direct_decisions(tracks, cones, cfg):
    """Decision of every event evaluated from the streams alone, with nothing lost."""
    track_events, _ = model.stream_events(tracks)
    cone_events, _ = model.stream_events(cones)
    words = []
    for k in range(min(len(track_events), len(cone_events))):
        entries = []
        for edge in track_events[k][2]:
            valid, _, data = tracks[edge]
            if valid:
                info = model.track_entry(data, cfg)
                entries.append(dict(info, empty=0))
        slots = [[None] * model.CONES_PER_ENGINE for _ in range(model.ENGINES)]
        count = 0
        for edge in cone_events[k][2]:
            valid, _, data = cones[edge]
            if not valid:
                continue
            fields = model.cone_fields(data)
            if count < model.CHIP_CONES and fields["et"] >= cfg.et_min:
                slots[count % model.ENGINES][count // model.ENGINES] = (fields["phi"], fields["eta"])
            count += 1
        engines = [model.engine_results(entries, slots[engine], engine, cfg) for engine in range(model.ENGINES)]
        words.append(model.decision_word(engines, count, count > model.CHIP_CONES, False, cfg.lcut))
    return words


def track_dict(phi, eta, sig, lp_pos=1, lp_neg=2, used=1):
    return {"phi": phi, "eta": eta, "sig": sig, "lp_pos": lp_pos, "lp_neg": lp_neg, "used": used, "empty": 0}


# Track processing

@check
def cordic_error_bound():
    worst = 0.0
    for phi in range(4096):
        c, s = model.sincos(phi)
        angle = 2 * math.pi * phi / 4096
        worst = max(worst, abs(c - 4096 * math.cos(angle)), abs(s - 4096 * math.sin(angle)))
    expect(worst <= 1.0, f"largest error {worst:.3f} counts")
    expect(model.sincos(0) == (4096, 0) and model.sincos(1024) == (0, 4096), "quadrant angles")
    expect(model.sincos(2048) == (-4096, 0) and model.sincos(3072) == (0, -4096), "quadrant angles")


@check
def beam_spot_and_resolution_address():
    cfg = Config.example(beam_x=-700, beam_y=1234)
    word = model.track_word(phi=300, d0=-25, eta=-129, pt=0xB7, quality=5)
    info = model.track_entry(word, cfg)
    c, s = model.sincos(300)
    expect(info["b"] == (-700 * s - 1234 * c) >> 12, "b")
    expect(info["d0c"] == -25 + info["b"], "d0c")
    expect(info["resolution_address"] == (0xB7 >> 3) << 5 | ((-129) & 0xFFF) >> 7, "address")
    expect(info["resolution_address"] == 22 << 5 | 30, "address value")
    expect(info["sig"] == max(-2047, min(2047, (info["d0c"] * info["r"]) >> 12)), "significance")


@check
def significance_clamp():
    cfg = Config.example()
    cfg.resolution = {address: 65535 for address in range(1024)}
    high = model.track_entry(model.track_word(0, 2047, 0, 0, 15), cfg)
    low = model.track_entry(model.track_word(0, -2048, 0, 0, 15), cfg)
    expect(high["sig"] == 2047 and high["logprob_address"] == 255, f"positive clamp {high['sig']}")
    expect(low["sig"] == -2047 and low["logprob_address"] == 255, f"negative clamp {low['sig']}")
    cfg.resolution = {address: 4096 for address in range(1024)}
    middle = model.track_entry(model.track_word(0, -1021, 0, 0, 15), cfg)
    expect(middle["sig"] == -1021 and middle["logprob_address"] == 255, "address saturates at 255")
    small = model.track_entry(model.track_word(0, -7, 0, 0, 15), cfg)
    expect(small["sig"] == -7 and small["logprob_address"] == 1, "address of |S| >>> 2")


@check
def quality_cut_and_entry_word():
    cfg = Config.example(quality_min=6)
    kept = model.track_entry(model.track_word(17, 40, -5, 9, 6), cfg)
    cut = model.track_entry(model.track_word(17, 40, -5, 9, 5), cfg)
    expect(kept["used"] == 1 and cut["used"] == 0, "quality cut")
    fields = model.decode_entry(kept["word"])
    expect(fields["phi"] == 17 and fields["eta"] == -5 and fields["sig"] == kept["sig"], "entry fields")
    expect(fields["lp_pos"] == kept["lp_pos"] and fields["lp_neg"] == kept["lp_neg"], "entry log-probabilities")
    expect(fields["used"] == 1 and model.decode_entry(cut["word"])["used"] == 0, "used bit")
    slot = model.slot_results([dict(cut, empty=0)], (17, -5), 68121, 0)
    expect(slot["N"] == 0 and slot["D"] == 0, "an unused track enters no cone")


@check
def missing_table_entry_is_undefined():
    cfg = Config.example()
    del cfg.resolution[0]
    info = model.track_entry(model.track_word(0, 10, 0, 0, 15), cfg)
    expect(not info["defined"] and info["word"] is None, "missing resolution entry")
    tracks = track_event([model.track_word(0, 10, 0, 0, 15)])
    cones = cone_event([model.cone_word(0, 0, 200)])
    result = simulate(tracks, cones, cfg)
    expect(result.events[0]["defined"] is False and result.events[0]["decision"] is None, "event not defined")
    far = simulate(tracks, cone_event([model.cone_word(2000, 0, 200)]), cfg)
    expect(far.events[0]["defined"], "a track outside every cone leaves the event defined")


# Cone engines

@check
def cone_box_and_radius():
    radius2 = 511 * 511
    expect(model.cone_test(511, 0, 0, 0, radius2)[0], "dphi 511 inside")
    expect(not model.cone_test(512, 0, 0, 0, 10 ** 6)[0], "dphi 512 outside the box whatever the radius")
    expect(model.cone_test(0, 0, 3585, 0, radius2)[0], "dphi -511 across the wrap")
    expect(not model.cone_test(0, 0, 3584, 0, 10 ** 6)[0], "dphi -512 outside")
    expect(model.cone_test(0, 511, 0, 0, radius2)[0], "deta 511 inside")
    expect(not model.cone_test(0, -512, 0, 0, 10 ** 6)[0], "deta -512 outside")
    expect(not model.cone_test(0, 2047, 0, -2048, 10 ** 6)[0], "deta 4095 outside")
    expect(model.cone_test(100, 200, 0, 0, 50000)[0], "on the radius")
    expect(not model.cone_test(100, 200, 0, 0, 49999)[0], "just beyond the radius")
    inside, dphi, _ = model.cone_test(4095, 0, 0, 0, 10)
    expect(inside and dphi == -1, "dphi wraps to -1")


@check
def lifetime_sign_at_zero():
    expect(model.lifetime_sign(-40, 0, 11, 22) == (-40, 22), "dphi = 0 keeps the sign of sig")
    expect(model.lifetime_sign(-40, -1, 11, 22) == (40, 11), "dphi < 0 flips the sign")
    expect(model.lifetime_sign(0, -1, 11, 22) == (0, 11), "t = 0 takes lp_pos")
    slot = model.slot_results([track_dict(50, 0, -40, 11, 22)], (50, 0), 68121, -48)
    expect(slot["list"] == [(-40, 22)] and slot["D"] == 1, "slot at dphi = 0")


@check
def tie_in_a_full_list():
    tracks = [track_dict(0, 0, 10 + index, lp_pos=100 + index) for index in range(16)]
    base = model.slot_results(tracks, (0, 0), 68121, 48)
    expect(base["N"] == 16 and base["L"] == sum(100 + index for index in range(16)), "full list")
    tie = model.slot_results(tracks + [track_dict(0, 0, 10, lp_pos=999)], (0, 0), 68121, 48)
    expect(tie["L"] == base["L"] and tie["list"] == base["list"], "a tie with the smallest leaves the list")
    larger = model.slot_results(tracks + [track_dict(0, 0, 11, lp_pos=999)], (0, 0), 68121, 48)
    expect(larger["L"] == base["L"] - 100 + 999, "a larger value replaces the smallest")
    negative = model.slot_results(tracks[:3] + [track_dict(0, 0, -5, lp_neg=7)], (0, 0), 68121, 48)
    expect(negative["N"] == 4 and (-5, 7) in negative["list"], "negative values enter a list with room")

    # Equal smallest values with different lp: the one that entered last goes first
    equal = [track_dict(0, 0, 10, lp_pos=200 + index) for index in range(3)]
    equal += [track_dict(0, 0, 50 + index, lp_pos=1) for index in range(13)]
    once = model.slot_results(equal + [track_dict(0, 0, 90, lp_pos=7)], (0, 0), 68121, 48)
    expect(sorted(lp for t, lp in once["list"] if t == 10) == [200, 201], "the newest of the equal smallest is replaced")
    twice = model.slot_results(equal + [track_dict(0, 0, 90, lp_pos=7)] * 2, (0, 0), 68121, 48)
    expect(sorted(lp for t, lp in twice["list"] if t == 10) == [200], "then the next newest")


@check
def displaced_count_saturates():
    tracks = [track_dict(0, 0, 48) for _ in range(40)] + [track_dict(0, 0, 47)]
    slot = model.slot_results(tracks, (0, 0), 68121, 48)
    expect(slot["D"] == 31 and slot["N"] == 16, f"D {slot['D']}")
    expect(slot["L"] == 16, "L of the 16 kept entries")


@check
def tag_rule_and_lcut_index():
    cfg = Config.example()
    cfg.lcut = [0] * 16
    one_cone = [(0, 0)] + [None] * (model.CONES_PER_ENGINE - 1)
    empty = model.engine_results([], one_cone, 0, cfg)
    quiet = [model.engine_results([], [None] * model.CONES_PER_ENGINE, engine, cfg) for engine in range(1, 4)]
    word = model.decision_word([empty] + quiet, 1, False, False, cfg.lcut)
    expect(word & 1 == 0, "N = 0 is never tagged, even with L_CUT 0")
    tracks = [track_dict(0, 0, 10, lp_pos=30) for _ in range(3)]
    cfg.lcut = [0xFFFF] * 16
    cfg.lcut[2] = 90
    engines = [model.engine_results(tracks, one_cone, 0, cfg)] + quiet
    expect(engines[0]["slots"][0]["N"] == 3 and engines[0]["slots"][0]["L"] == 90, "slot sums")
    expect(model.decision_word(engines, 1, False, False, cfg.lcut) & 1 == 1, "L = L_CUT[N - 1] is tagged")
    cfg.lcut[2] = 91
    expect(model.decision_word(engines, 1, False, False, cfg.lcut) & 1 == 0, "L below L_CUT[N - 1]")
    cfg.lcut[3] = 0
    expect(model.decision_word(engines, 1, False, False, cfg.lcut) & 1 == 0, "L_CUT[N] is not used")


@check
def decision_word_fields():
    cfg = Config.example()
    cfg.lcut = [0] * 16
    tracks = [track_dict(0, 0, 60, lp_pos=5)] * 2
    full = [model.engine_results(tracks, [(0, 0)] * model.CONES_PER_ENGINE, engine, cfg) for engine in range(4)]
    word = model.decision_word(full, 35, True, True, cfg.lcut)
    fields = model.decode_decision(word)
    expect(fields["tag"] == (1 << model.CHIP_CONES) - 1, "tags at and above the chip cone capacity stay 0")
    expect(fields["cone_count"] == 31 and fields["displaced_max"] == 2, "count saturates")
    expect(fields["cone_overflow"] == 1 and fields["track_loss"] == 1, "flags")
    fields = model.decode_decision(model.decision_word(full, 5, False, False, cfg.lcut))
    expect(fields["tag"] == 0x1F, "tags at and above the cone count are 0")


# Schedule

@check
def latency_of_a_single_event():
    generator = random.Random(1)
    tracks = track_event(some_tracks(generator, 3))
    cones = cone_event(some_cones(generator, 2))
    result = simulate(tracks, cones, Config.example())
    event = result.events[0]
    expect(event["first_exit"] == 21 and event["exit"] == 23 and event["dec_cycle"] == 36, str(event["exit"]))
    expect(result.stats["stalls"] == 0 and event["entries"] == 3, "no stall")


@check
def end_only_entries():
    generator = random.Random(2)
    tracks = track_event([]) + track_event(some_tracks(generator, 2)) + track_event([]) + track_event([])
    cones = cone_event([]) + cone_event(some_cones(generator, 3)) + cone_event([]) + cone_event(some_cones(generator, 1))
    result = simulate(tracks, cones, Config.example())
    expect([event["entries"] for event in result.events] == [1, 2, 1, 1], "entries per event")
    expect([event["exit"] for event in result.events] == [21, 23, 24, 25], "one entry a cycle")
    end_entries = [entry for entry in result.entries if entry["kind"] == "end"]
    expect(all(entry["word"] == model.ENTRY_LAST | model.ENTRY_EMPTY for entry in end_entries), "end-only word")
    expect([model.decode_decision(event["decision"])["cone_count"] for event in result.events] == [0, 3, 0, 1],
           "pairing")


@check
def cone_ready_edge():
    generator = random.Random(3)
    for lateness, expected_exit in ((17, 21), (18, 21), (19, 22), (25, 28)):
        tracks = track_event(some_tracks(generator, 2))
        cones = []
        place(cones, lateness, cone_event(some_cones(generator, 1)))
        result = simulate(tracks, cones, Config.example())
        event = result.events[0]
        expect(event["first_exit"] == expected_exit,
               f"cone_last at {lateness}: exit {event['first_exit']}, expected {expected_exit}")
        expect(not check_contract(tracks, cones) == (lateness > 17), "contract window closes at F + 17")


@check
def set_reuse_short_events_many_cones():
    generator = random.Random(4)
    cfg = Config.example()
    cfg.lcut = [40 * n for n in range(1, 17)]
    tracks = []
    for k in range(40):
        place(tracks, 20 * k, track_event(some_tracks(generator, 1 + k % 3)))
    ends = [last for _, last, _ in model.stream_events(tracks)[0]]
    cones = []
    for k in range(40):
        opening = 0 if k < 4 else ends[k - 4] + 13
        place(cones, max(len(cones), opening), cone_event(some_cones(generator, model.CHIP_CONES)))
    expect(not check_contract(tracks, cones), str(check_contract(tracks, cones)[:2]))
    result = simulate(tracks, cones, cfg)
    expect(len(result.events) == 40 and result.stats["dropped_cones"] == 0, "all events, no drop")
    expect([event["decision"] for event in result.events] == direct_decisions(tracks, cones, cfg),
           "every event sees its own cones")
    expect(result.stats["stalls"] == 0, "no stall")


@check
def cone_index_and_et_cut():
    generator = random.Random(5)
    cfg = Config.example(et_min=100)
    capacity = model.CHIP_CONES
    words = some_cones(generator, capacity + 2)
    words[5] = model.cone_word(0, 0, 99)
    tracks = track_event(some_tracks(generator, 4))
    result = simulate(tracks, cone_event(words), cfg)
    event = result.events[0]
    expect(event["cones"] == capacity + 2 and event["cone_overflow"] == 1, "the two cones over the capacity overflow")
    expect(event["slots"][1][1] is None and event["slots"][0][1] is not None, "cone 5 below et_min is not loaded")
    loaded = sum(1 for engine in event["slots"] for slot in engine if slot is not None)
    expect(loaded == capacity - 1, f"{loaded} slots loaded")
    fewer = simulate(tracks, cone_event(words[:capacity]), cfg)
    expect(fewer.events[0]["cone_overflow"] == 0, "a cone below et_min sets no overflow")


@check
def cone_queue_full():
    generator = random.Random(6)
    cfg = Config.example()
    tracks = []
    cones = []
    for k in range(14):
        place(cones, len(cones), cone_event(some_cones(generator, 1)))
    place(tracks, 100, [])
    for k in range(14):
        tracks.extend(track_event(some_tracks(generator, 1)))
    result = simulate(tracks, cones, cfg)
    flags = [event["cone_overflow"] for event in result.events]
    # Cones of events 0 to 3 load at once, 4 to 11 fill the queue, 12 and 13 find it full
    expect(flags == [0] * 12 + [1, 1], f"overflow flags {flags}")
    expect(result.stats["max_queue_occupancy"][0] == 8 and result.stats["dropped_cones"] == 2, "queue of 8")


@check
def replay_on_a_full_buffer():
    generator = random.Random(7)
    cfg = Config.example()
    tracks = track_event(some_tracks(generator, 1030)) + track_event(some_tracks(generator, 3))
    tracks += track_event([])
    place(tracks, 1300, track_event(some_tracks(generator, 2)))
    cones = []
    place(cones, 1200, [])
    for k in range(4):
        cones.extend(cone_event(some_cones(generator, k + 1)))
    result = simulate(tracks, cones, cfg)
    events = result.events
    expect(len(events) == 4, f"{len(events)} events")
    expect(events[0]["entries"] == 1024 and events[0]["tracks"] == 1023 and events[0]["track_loss"] == 1,
           "event 0 fills the buffer and keeps its end mark")
    expect(result.stats["max_buffer_occupancy"] == 1024, "1,024 entries")
    expect(events[1]["replayed"] and events[1]["entries"] == 1 and events[1]["track_loss"] == 1, "event 1 replayed")
    expect(events[2]["replayed"] and events[2]["track_loss"] == 1, "event 2 replayed")
    expect(not events[3]["replayed"] and events[3]["entries"] == 2 and events[3]["track_loss"] == 0, "event 3 intact")
    expect([model.decode_decision(event["decision"])["cone_count"] for event in events] == [1, 2, 3, 4], "pairing")
    expect(result.stats["max_missed_ends"] == 2, "two missed end marks")


@check
def replayed_events_are_empty():
    generator = random.Random(8)
    cfg = Config.example()
    tracks = []
    for k in range(400):
        tracks.extend(track_event(some_tracks(generator, generator.choice([0, 1, 2, 7, 30]))))
    cones = []
    place(cones, 3000, [])
    for k in range(400):
        cones.extend(cone_event(some_cones(generator, 1)))
    result = simulate(tracks, cones, cfg)
    replayed = [event for event in result.events if event["replayed"]]
    # An event with a written track always keeps the entry reserved for its end mark
    expect(len(result.events) == 400 and len(replayed) > 100, f"{len(replayed)} replayed events")
    expect(all(event["entries"] == 1 and event["tracks"] == 0 for event in replayed), "replayed events are empty")
    expect(all(event["track_loss"] for event in replayed), "replayed events have track_loss")


@check
def missed_cone_marks():
    generator = random.Random(9)
    cfg = Config.example()
    depth = model.RECORD_QUEUE_DEPTH
    cones = []
    for k in range(depth + 4):
        cones.extend(cone_event([]))
    place(cones, 300, cone_event(some_cones(generator, 3)))
    tracks = []
    place(tracks, 200, [])
    for k in range(depth + 5):
        tracks.extend(track_event(some_tracks(generator, 1)))
    result = simulate(tracks, cones, cfg)
    events = result.events
    expect(cfg.record_queue_depth == depth == 32, "record queue of 32")
    expect(len(events) == depth + 5, f"{len(events)} events")
    expect(result.stats["max_missed_cone_ends"] == 4 and result.stats["max_record_occupancy"] == depth, "four missed")
    expect(events[depth + 4]["first_exit"] == 305, "the last event waits for its cones")
    expect(all(not event["inserted"] and event["cone_overflow"] == 0 for event in events[:depth]), "events 0 to 31")
    expect(all(event["inserted"] and event["cone_overflow"] == 1 and event["cones"] == 0
               for event in events[depth:depth + 4]), "events 32 to 35 are inserted")
    expect(events[depth + 4]["cones"] == 3 and events[depth + 4]["cone_overflow"] == 0, "event 36 keeps its cones")


@check
def track_pairing_lost():
    generator = random.Random(10)
    cfg = Config.example()
    tracks = track_event(some_tracks(generator, 1030))
    for k in range(1026):
        tracks.extend(track_event([]))
    tracks.extend(track_event(some_tracks(generator, 1)))
    cones = []
    place(cones, 2100, [])
    for k in range(1028):
        cones.extend(cone_event([]))
    result = simulate(tracks, cones, cfg)
    expect(result.stats["track_pairing_lost"] == 1 and result.stats["status"] == 1, "status bit")
    expect(result.stats["max_missed_ends"] == 1023, "M saturates at 1023")
    # Event 0 and 1,023 replays are decided, and the last three end marks are lost
    expect(len(result.events) == 1024, f"{len(result.events)} events decided")
    expect(all(event["track_loss"] for event in result.events), "every decision has track_loss")


@check
def cone_pairing_lost():
    generator = random.Random(11)
    cfg = Config.example()
    cones = []
    for k in range(cfg.record_queue_depth + 1024 + 2):
        cones.extend(cone_event([]))
    depth = cfg.record_queue_depth
    tracks = []
    place(tracks, 1100, [])
    for k in range(depth + 4):
        tracks.extend(track_event(some_tracks(generator, 1)))
    result = simulate(tracks, cones, cfg)
    events = result.events
    expect(result.stats["cone_pairing_lost"] == 1 and result.stats["status"] == 2, "status bit")
    expect(result.stats["max_missed_cone_ends"] == 1023, "Mc saturates at 1023")
    expect(len(events) == depth + 4, f"{len(events)} events decided")
    expect(all(event["track_loss"] and event["cones"] == 0 for event in events), "every decision has track_loss")
    expect(all(not event["inserted"] for event in events[:depth]), "events 0 to 31 are recorded")
    expect(all(event["inserted"] and event["cone_overflow"] for event in events[depth:]), "later events are inserted")


# Random streams within the contract

@check
def random_streams_within_contract():
    worst = {"queue": 0, "buffer": 0, "records": 0}
    cfg = Config.example()
    cfg.lcut = [30 * n for n in range(1, 17)]
    for seed in range(120):
        generator = random.Random(1000 + seed)
        placement = ("early", "late", "mixed")[seed % 3]
        max_tracks = (1, 3, 20, 300)[seed % 4]
        max_cones = (1, 2, 4, model.CHIP_CONES)[(seed // 4) % 4]
        tracks, cones = model.compliant_streams(generator, 150, max_tracks=max_tracks, max_cones=max_cones,
                                                placement=placement, gap_rate=0.03 if seed % 5 == 0 else 0.0)
        violations = check_contract(tracks, cones)
        expect(not violations, f"seed {seed}: generator broke the contract: {violations[:2]}")
        result = simulate(tracks, cones, cfg)
        stats = result.stats
        expect(stats["events_decided"] == 150 and not any(result.pending[key] for key in result.pending),
               f"seed {seed}: pending {result.pending}")
        expect(stats["dropped_tracks"] == 0 and stats["dropped_cones"] == 0, f"seed {seed}: loss")
        expect(stats["stalls"] == 0 and stats["waiting_entries"] == 0, f"seed {seed}: sequencer waited")
        expect(max(stats["max_queue_occupancy"]) <= 8, f"seed {seed}: queue")
        expect(stats["max_entry_latency"] == model.INPUT_LATENCY, f"seed {seed}: latency")
        expect([event["decision"] for event in result.events] == direct_decisions(tracks, cones, cfg),
               f"seed {seed}: decisions differ from direct evaluation")
        worst["queue"] = max(worst["queue"], max(stats["max_queue_occupancy"]))
        worst["buffer"] = max(worst["buffer"], stats["max_buffer_occupancy"])
        worst["records"] = max(worst["records"], stats["max_record_occupancy"])
    print(f"    largest occupancies: cone queue {worst['queue']}, buffer {worst['buffer']},"
          f" event records {worst['records']}")


@check
def dense_one_cone_events():
    tracks = []
    cones = []
    generator = random.Random(11)
    for k in range(300):
        tracks.extend(track_event(some_tracks(generator, 1) if k % 2 else []))
        opening = 0 if k < 4 else k - 4 + 13
        place(cones, max(len(cones), opening), cone_event(some_cones(generator, 1)))
    expect(not check_contract(tracks, cones), "within the contract")
    result = simulate(tracks, cones, Config.example())
    stats = result.stats
    print(f"    one-cycle events with one early cone: cone queue {stats['max_queue_occupancy'][0]},"
          f" event records {stats['max_record_occupancy']}, tracks_per_cycle {stats['tracks_per_cycle']:.3f}")
    expect(stats["max_queue_occupancy"][0] == 7 and stats["stalls"] == 0 and stats["dropped_cones"] == 0,
           "7 cones wait in the queue of engine 0")
    expect(stats["tracks_per_cycle"] == 1.0, "no idle cycle")
    cone_marks = []
    for k in range(300):
        place(cone_marks, max(len(cone_marks), 0 if k < 4 else k + 9), cone_event([]))
    empty_records = simulate([(0, 1, 0)] * 300, cone_marks, Config.example())
    expect(empty_records.stats["max_record_occupancy"] == 11 and empty_records.stats["stalls"] == 0,
           f"empty events with early cone marks hold {empty_records.stats['max_record_occupancy']} records")


# Backlog and short events

@check
def backlog_after_late_cones():
    generator = random.Random(12)
    tracks = track_event(some_tracks(generator, 300))
    cones = []
    place(cones, 300, cone_event(some_cones(generator, 4)))
    for k in range(1, 200):
        tracks.extend(track_event(some_tracks(generator, 10)))
        place(cones, len(tracks), cone_event(some_cones(generator, 4)))
    violations = check_contract(tracks, cones)
    result = simulate(tracks, cones, Config.example())
    stats = result.stats
    events = result.events
    overflowed = sum(event["cone_overflow"] for event in events)
    inserted = sum(1 for event in events if event["inserted"])
    intact = [event for event in events if not event["inserted"]]
    print(f"    contract violations {len(violations)}, first: {violations[0]}")
    print(f"    events decided {len(events)}, stalls {stats['stalls']}, waiting entries {stats['waiting_entries']},"
          f" largest buffer occupancy {stats['max_buffer_occupancy']}")
    print(f"    cone queues {stats['max_queue_occupancy']}, dropped cones {stats['dropped_cones']},"
          f" events with cone_overflow {overflowed}, inserted empty cone events {inserted},"
          f" largest missed cone marks {stats['max_missed_cone_ends']}")
    expect(violations and len(events) == 200, "all events decided")
    expect(all(event["entries"] == (300 if event["event"] == 0 else 10) for event in events), "track pairing")
    expect(all(event["cones"] == 4 for event in intact) and all(event["cone_overflow"] for event in events
                                                               if event["inserted"]), "cone pairing")
    expect(stats["dropped_tracks"] == 0 and overflowed > 0, "losses are cones only and marked")
    expected = direct_decisions(tracks, cones, Config.example())
    clean = [event for event in events if not event["cone_overflow"]]
    expect(all(event["decision"] == expected[event["event"]] for event in clean),
           "events without overflow are decided from their own cones")


def short_events(cones_per_event, repeats, lead=0):
    generator = random.Random(13)
    sizes = [100, 1, 1, 1] * repeats
    tracks = []
    for size in sizes:
        tracks.extend(track_event(some_tracks(generator, size)))
    events, _ = model.stream_events(tracks)
    cones = []
    for k in range(len(sizes)):
        opening = 0 if k < 4 else events[k - 4][1] + 13 - lead
        place(cones, max(len(cones), opening), cone_event(some_cones(generator, cones_per_event)))
    return tracks, cones


def short_events_figures(cones_per_event, repeats, lead=0):
    tracks, cones = short_events(cones_per_event, repeats, lead)
    violations = check_contract(tracks, cones)
    stats = simulate(tracks, cones, Config.example()).stats
    print(f"    {cones_per_event} cones, {4 * repeats} events, cones {lead} cycles before the window:"
          f" contract violations {len(violations)}, stalls {stats['stalls']},"
          f" tracks_per_cycle {stats['tracks_per_cycle']:.4f}, cone queues {stats['max_queue_occupancy']},"
          f" dropped cones {stats['dropped_cones']}")
    return violations, stats


@check
def short_events_after_a_long_one():
    for cones_per_event, repeats in ((8, 1), (8, 20), (model.CHIP_CONES, 1)):
        violations, stats = short_events_figures(cones_per_event, repeats)
        expect(not violations, str(violations[:2]))
        expect(stats["stalls"] == 0 and stats["tracks_per_cycle"] == 1.0, "no idle cycle")
        expect(stats["dropped_cones"] == 0, "no cone lost")


@check
def short_events_with_full_cone_sets():
    # After three one-cycle events the window of the next event is 9 cycles, too short for 12 cones
    violations, stats = short_events_figures(model.CHIP_CONES, 20)
    expect(violations and "after the window closes" in violations[0], "the contract cannot be met")
    expect(stats["stalls"] > 0 and stats["dropped_cones"] == 0, "the sequencer waits, nothing is lost")
    violations, stats = short_events_figures(model.CHIP_CONES, 20, lead=8)
    expect(stats["stalls"] == 0 and max(stats["max_queue_occupancy"]) <= 8 and stats["dropped_cones"] == 0,
           "cones 8 cycles ahead of the window are carried")


# Record queue of 32 and loads of a whole event

def at_each_size(function):
    """Run a check at every CONES_PER_ENGINE of the specification, then restore the size."""
    def sized():
        saved = model.CONES_PER_ENGINE
        try:
            for count in model.CONES_ALLOWED:
                model.set_cones_per_engine(count)
                function(count)
        finally:
            model.set_cones_per_engine(saved)
    sized.__name__ = function.__name__
    return sized


def word_makers(seed):
    generator = random.Random(seed)

    def tracks(cone_words, count):
        if not cone_words:
            return some_tracks(generator, count)
        words = []
        for _ in range(count):
            axis = model.cone_fields(generator.choice(cone_words))
            words.append(model.track_word((axis["phi"] + generator.randrange(0, 40)) & 0xFFF, generator.randrange(20, 200),
                                          axis["eta"] + generator.randrange(-40, 41), generator.randrange(256), 15))
        return words

    def cone():
        return model.cone_word(generator.randrange(4096), generator.randrange(-1000, 1001), 200)
    return tracks, cone


def on_time(tracks, cones, cfg, label):
    """Schedule within the contract: no wait, no loss, every exit at n + 21, decisions from the streams."""
    violations = check_contract(tracks, cones)
    expect(not violations, f"{label}: {violations[:2]}")
    result = simulate(tracks, cones, cfg)
    stats = result.stats
    expect(stats["stalls"] == 0 and stats["waiting_entries"] == 0, f"{label}: {stats['stalls']} stalls")
    expect(stats["dropped_cones"] == 0 and stats["dropped_tracks"] == 0, f"{label}: loss")
    expect(stats["max_entry_latency"] == model.INPUT_LATENCY, f"{label}: latency {stats['max_entry_latency']}")
    expect(not any(event["inserted"] or event["cone_overflow"] for event in result.events), f"{label}: overflow")
    expect([event["decision"] for event in result.events] == direct_decisions(tracks, cones, cfg),
           f"{label}: decisions differ from direct evaluation")

    # Every cone loads at its eligible edge: two edges after its sample, once its set is free
    exits = {event["event"]: event["exit"] for event in result.events}
    for cone in result.loads:
        k = cone["event"]
        eligible = max(cone["sample"] + 2, exits[k - model.CONE_SETS] if k >= model.CONE_SETS else 0)
        expect(cone["load"] == eligible, f"{label}: event {k} cone {cone['index']} loads at {cone['load']}, "
                                         f"eligible at {eligible}")
    return result


@check
def record_queue_boundary():
    generator = random.Random(14)
    depth = model.RECORD_QUEUE_DEPTH
    cones = []
    for k in range(depth + 1):
        cones.extend(cone_event([]))

    # The first record leaves at edge 33, where the 33rd enters: it still counts, so the mark is missed
    for first, full in ((12, True), (11, False)):
        tracks = []
        place(tracks, first, [])
        for k in range(depth + 1):
            tracks.extend(track_event(some_tracks(generator, 1)))
        violations = check_contract(tracks, cones)
        result = simulate(tracks, cones, Config.example())
        events = result.events
        expect(events[0]["first_exit"] == first + 21 and len(events) == depth + 1, f"first exit {events[0]['first_exit']}")
        expect(bool(violations) == full, f"first track at {first}: contract {violations[:1]}")
        expect(events[depth]["inserted"] == full and events[depth]["cone_overflow"] == int(full),
               f"first track at {first}: event {depth} inserted {events[depth]['inserted']}")
        expect(result.stats["max_record_occupancy"] == depth - (0 if full else 1),
               f"records {result.stats['max_record_occupancy']}")
        expect(not any(event["cone_overflow"] for event in events[:depth]), "events 0 to 31 keep their records")


@check
@at_each_size
def record_lead_inputs(count):
    tracks_of, cone = word_makers(15)
    cfg = Config.example()
    cfg.lcut[0] = cfg.lcut[1] = 0
    cfg.radius2 = [524287] * 4
    cfg.displaced_min = [0] * 4
    held = {"one_track": 20, "pairs": 16, "marks_first": 24}
    for variant, records in held.items():
        tracks, cones = model.record_lead_streams(variant, tracks_of, cone)
        result = on_time(tracks, cones, cfg, f"{count} cones an engine, {variant}")
        expect(result.stats["max_record_occupancy"] == records,
               f"{variant}: {result.stats['max_record_occupancy']} records held")
        with_cone = [event for event in result.events if event["cones"]]
        expect(all(model.decode_decision(event["decision"])["tag"] == 1 for event in with_cone), f"{variant}: tags")
        expect(len(with_cone) == (20 if variant == "pairs" else 0), f"{variant}: {len(with_cone)} events with a cone")
        expect(all(event["decision"] == 0 for event in result.events if not event["cones"]), f"{variant}: empty events")


def load_edges(result):
    """{(event, engine): [load edges]} of every loaded cone."""
    edges = {}
    for cone in result.loads:
        edges.setdefault((cone["event"], cone["engine"]), []).append(cone["load"])
    return edges


@check
@at_each_size
def load_burst_inputs(count):
    tracks_of, cone = word_makers(16)
    cfg = Config.example()
    cfg.lcut = [20 * n for n in range(1, 17)]
    full = 4 * count
    for cones_each in sorted({12, min(full, 16)}):
        tracks, cones = model.load_burst_streams(cones_each, 20, tracks_of, cone)
        result = on_time(tracks, cones, cfg, f"{count} cones an engine, burst of {cones_each}")
        events, _ = model.stream_events(tracks)

        # Each engine loads all cones of C at the edge where its set frees
        edges = load_edges(result)
        for k in range(4, len(events), 6):
            free = events[k - 4][1] + model.INPUT_LATENCY
            for engine in range(model.ENGINES):
                expect(edges[(k, engine)] == [free] * len(edges[(k, engine)]), f"event {k} engine {engine} loads")
                expect(len(edges[(k, engine)]) == (cones_each - engine + 3) // 4, f"event {k} engine {engine} cones")
    tracks, cones = model.full_event_streams(full, 100, tracks_of, cone)
    result = on_time(tracks, cones, cfg, f"{count} cones an engine, full events")
    expect(max(result.stats["max_queue_occupancy"]) == count, f"queues {result.stats['max_queue_occupancy']}")

    # More than 16 cones for C and D cannot wait in queues of 8 at five cones an engine
    if count == 5:
        tracks, cones = model.load_burst_streams(17, 4, tracks_of, cone)
        expect(any("queue full" in item for item in check_contract(tracks, cones)), "burst of 17 inside the contract")


@check
def one_event_per_edge():
    generator = random.Random(17)
    saved = model.CONES_PER_ENGINE
    try:
        model.set_cones_per_engine(5)
        tracks = []
        place(tracks, 40, track_event(some_tracks(generator, 2)) + track_event(some_tracks(generator, 2)))
        cones = cone_event(some_cones(generator, 5)) + cone_event(some_cones(generator, 1))
        result = simulate(tracks, cones, Config.example())
        edges = load_edges(result)

        # Engine 0 holds cones of events 0 and 1 written at edges 5 and 6: event 1 waits one edge
        expect(edges[(0, 0)] == [2, 6], f"event 0, engine 0: {edges[(0, 0)]}")
        expect(edges[(1, 0)] == [7], f"event 1, engine 0: {edges[(1, 0)]}")
        expect(edges[(0, 1)] == [3] and edges[(0, 3)] == [5], "one cone written at each edge")
    finally:
        model.set_cones_per_engine(saved)


@check
@at_each_size
def random_streams_at_each_size(count):
    cfg = Config.example()
    cfg.lcut = [30 * n for n in range(1, 17)]
    for seed in range(12):
        generator = random.Random(2000 + 100 * count + seed)
        tracks, cones = model.compliant_streams(generator, 80, max_tracks=(1, 3, 20)[seed % 3],
                                                placement=("early", "late", "mixed")[seed % 3])
        result = on_time(tracks, cones, cfg, f"{count} cones an engine, seed {seed}")
        expect(result.stats["events_decided"] == 80, f"seed {seed}: pending {result.pending}")


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        name = function.__name__
        print(f"run  {name}", flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            if isinstance(error, AssertionError):
                print(f"FAIL {name}: {error}", flush=True)
            else:
                print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
                traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
