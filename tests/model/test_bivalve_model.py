# Reference model tests

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bivalve_model as bm  # noqa: E402

# every bucket open over all 32 fine bins, gate class 0
OPEN_TABLE = dict.fromkeys(range(1024), 0x1F00)


def hit(link, row, column, orbit, bucket, fine, tot):
    return {"link": link, "hit": {"row": row, "column": column, "orbit": orbit,
                                  "bucket": bucket, "fine": fine, "tot": tot}}


def marker(link, orbit, bucket=0, fine=0):
    return {"link": link, "marker": bm.make_time(orbit, bucket, fine)}


def sync(link):
    # nine frames for the hunt, which delivers none of them
    return [{"link": link, "marker": 0}] * 9


def control(enable, hold=0, arm=0):
    return {"event": "control", "link_enable": enable, "merge_hold": hold, "arm": arm}


def clock_loss(link):
    return {"event": "clock_loss", "link": link}


def open_run(links, orbit):
    # arm with the tree held, lock every link, join each with a marker
    mask = sum(1 << link for link in links)
    steps = [control(mask, hold=1, arm=1)]
    for link in links:
        steps += sync(link)
        steps.append(marker(link, orbit))
    steps.append(control(mask))
    return steps


def drain(links):
    return [clock_loss(link) for link in links]


def event_word(link, row, column, bucket, fine, tot, gate_class=0):
    return ((link << 45) | (row << 37) | (column << 29) | (bucket << 19) | (fine << 14)
            | (gate_class << 11) | tot)


def orbit_word(orbit):
    return (7 << 45) | orbit


def run(steps, **settings):
    print(f"model: {len(steps)} steps, settings {settings}")
    return bm.BivalveModel(settings, OPEN_TABLE).run(steps)


# time compare
def test_time_order_wraps_at_half_range():
    assert bm.time_before(10, 11)
    assert not bm.time_before(11, 10)
    assert not bm.time_before(5, 5)
    assert bm.time_before(0xFFFFF0, 0x000010)
    assert not bm.time_before(0, 1 << 23)
    assert bm.key_before((7, 1), (7, 2))
    assert not bm.key_before((7, 2), (7, 1))


# R14: an entry keeps its first hit's time, so the merge cannot reorder events
def test_r14_event_keeps_first_time():
    steps = open_run([0, 1], 0)
    steps += [
        hit(0, 10, 10, 0, 31, 8, 10),    # t = 1000
        hit(1, 50, 50, 0, 31, 18, 7),    # t = 1010
        hit(0, 10, 11, 0, 31, 28, 200),  # t = 1020, merges into the first
        marker(0, 0, 62, 16),            # t = 2000 on both links
        marker(1, 0, 62, 16),
    ]
    steps += drain([0, 1])
    model = run(steps, coinc_time=64)
    assert model.words == [
        orbit_word(0),
        event_word(0, 10, 11, 31, 8, 210),
        event_word(1, 50, 50, 31, 18, 7),
    ]
    assert model.counters["window_merges"] == 1
    assert model.counters["out_frames"] == 3


# R7: deadline carried into the next orbit at the harmonic number
def test_r7_merge_across_orbit_boundary():
    steps = open_run([0], 7)
    steps += [
        hit(0, 5, 5, 7, 991, 30, 20),
        hit(0, 5, 6, 8, 0, 2, 30),  # 4 bins later, before the deadline (8, 0, 6)
        hit(0, 5, 7, 8, 0, 7, 9),   # after the deadline, its own event
    ]
    steps += drain([0])
    model = run(steps, coinc_time=8, harmonic=992)
    assert model.words == [
        orbit_word(7),
        event_word(0, 5, 6, 991, 30, 50),
        orbit_word(8),
        event_word(0, 5, 7, 0, 7, 9),
    ]


def test_r7_full_orbit_keeps_pair_apart():
    steps = open_run([0], 7)
    steps += [hit(0, 5, 5, 7, 991, 30, 20), hit(0, 5, 6, 8, 0, 2, 30)]
    steps += drain([0])
    model = run(steps, coinc_time=8, harmonic=1024)
    assert model.words == [
        orbit_word(7),
        event_word(0, 5, 5, 991, 30, 20),
        orbit_word(8),
        event_word(0, 5, 6, 0, 2, 30),
    ]


# R1: a full window releases its oldest entry instead of stalling
@pytest.mark.parametrize("depth", [4, 16, 32])
def test_r1_dense_bunch_forces_releases(depth):
    count = 2 * depth
    steps = open_run([0], 1)
    steps += [hit(0, 0, 2 * k, 1, 10, 0, k % 200 + 1) for k in range(count)]
    steps += drain([0])
    model = run(steps, window_depth=depth)
    assert model.words == [orbit_word(1)] + [
        event_word(0, 0, 2 * k, 10, 0, k % 200 + 1) for k in range(count)]
    assert model.counters["window_forced"] == count - depth
    assert model.counters["out_events"] == count


# R2: a link that sends only hits keeps a fresh bound past 256 orbits
def test_r2_bound_renewed_by_hits():
    orbits = [11, 100, 200, 267, 300]
    steps = open_run([0, 1], 10)
    for k, orbit in enumerate(orbits):
        if orbit < 300:
            steps.append(marker(1, orbit, 600))
        else:
            steps.append(hit(1, 100, 100, 300, 520, 0, 6))
        steps.append(hit(0, 1, 2 * k, orbit, 505, 0, 5))
    steps += drain([0, 1])
    model = run(steps)
    expected = []
    for k, orbit in enumerate(orbits):
        expected += [orbit_word(orbit), event_word(0, 1, 2 * k, 505, 0, 5)]
    expected.append(event_word(1, 100, 100, 520, 0, 6))
    assert model.words == expected


# R3: entries leave when no link is present; the next run starts clean
def test_r3_flush_and_late_new_run():
    steps = open_run([0], 100)
    steps += [hit(0, 3, 3, 100, 5, 0, 11), hit(0, 9, 9, 100, 5, 1, 12)]
    steps.append(control(0))
    first = run(list(steps))
    assert first.words == [
        orbit_word(100),
        event_word(0, 3, 3, 5, 0, 11),
        event_word(0, 9, 9, 5, 1, 12),
    ]

    steps.append({"event": "write", "setting": "start_orbit", "value": 400})
    steps += open_run([0], 400)
    steps += [hit(0, 3, 3, 400, 5, 0, 13)]
    steps += drain([0])
    model = run(steps)
    assert model.words == first.words + [orbit_word(400), event_word(0, 3, 3, 5, 0, 13)]
    assert model.counters["out_events"] == 1
    assert model.counters["out_orbit_words"] == 1


# S1: the start filter closes at arm and opens for good on the first pass
def test_s1_start_filter_opens_once():
    steps = [control(1, hold=1, arm=1)] + sync(0) + [control(1)]
    orbits = [90, 100, 200, 360, 400]
    steps += [hit(0, 2, 2 * k, orbit, 0, 0, 1) for k, orbit in enumerate(orbits)]
    steps += drain([0])
    model = run(steps, start_orbit=100)
    link = model.links[0].counters
    assert link["start_drops"] == 1
    assert link["records"] == 4
    expected = []
    for k, orbit in enumerate(orbits[1:], start=1):
        expected += [orbit_word(orbit), event_word(0, 2, 2 * k, 0, 0, 1)]
    assert model.words == expected


# R13 and S5: a payload nibble that looks like a header must not win the lock
def frame(header, record):
    return bm.frame_nibbles(header, record)


@pytest.mark.parametrize("code", [bm.HEADER_HIT, bm.HEADER_MARKER])
@pytest.mark.parametrize("offset", range(13))
def test_r13_s5_hunt_from_every_position(offset, code):
    # orbit bits 8:5 sit in frame cycle 5; 0xB is not a header code
    same = frame(bm.HEADER_HIT, bm.hit_record(1, 2, code << 5, 1, 3, 0x11))
    changed = frame(bm.HEADER_HIT, bm.hit_record(1, 2, 0xB << 5, 1, 3, 0x11))
    nibbles = same[bm.FRAME_NIBBLES - offset:] + same * 12 + changed * 7

    deframer = bm.Deframer()
    entries = [entry for nibble in nibbles for entry in deframer.push(nibble)]
    kinds = [kind for kind, _ in entries]
    print(f"offset {offset} code {code:x}: {kinds}")

    # The imitating position stays present for its first two bad checks, so
    # the true header wins at the third round end from the change and locks
    # at the fourth. The tail of a frame before the hunt holds the orbit
    # nibble from offset 8, which moves the change one round later.
    delivered = 3 if offset <= 7 else 2
    assert kinds == ["lock"] + ["hit"] * delivered
    assert deframer.lock_position == offset
    assert all((payload >> 23) & 0x1FF == 0xB << 5 for kind, payload in entries if kind == "hit")


# one or two bad headers in the last 8 rounds, which a run-length count missed
@pytest.mark.parametrize("bad_frames", [[8], [5, 8]])
def test_recent_header_errors_block_an_imitating_group(bad_frames):
    record = bm.hit_record(1, 2, bm.HEADER_HIT << 5, 1, 3, 0x11)
    same = frame(bm.HEADER_HIT, record)
    bad = frame(0x0, record)
    frames = [same] * 16
    for index in bad_frames:
        frames[index] = bad

    deframer = bm.Deframer()
    entries = [entry for nibbles in frames for nibble in nibbles for entry in deframer.push(nibble)]
    assert entries == []
    assert not deframer.locked


def test_three_recent_header_errors_let_an_imitating_group_win():
    record = bm.hit_record(1, 2, bm.HEADER_HIT << 5, 1, 3, 0x11)
    same = frame(bm.HEADER_HIT, record)
    bad = frame(0x0, record)
    frames = [same] * 8 + [bad, same, bad, same, bad] + [same] * 3

    deframer = bm.Deframer()
    entries = [entry for nibbles in frames for nibble in nibbles for entry in deframer.push(nibble)]
    assert [kind for kind, _ in entries] == ["lock", "hit"]
    assert deframer.lock_position == 5


def test_r13_idle_only_stream_locks():
    deframer = bm.Deframer()
    entries = []
    for k in range(12):
        for nibble in frame(bm.HEADER_MARKER, bm.marker_record(bm.make_time(3, k, 0))):
            entries += deframer.push(nibble)
    assert [kind for kind, _ in entries] == ["lock"] + ["marker"] * 3


def test_deframer_unlocks_after_four_bad_headers():
    good = frame(bm.HEADER_MARKER, 0)
    bad = frame(0x0, 0)
    deframer = bm.Deframer()
    entries = []
    for nibbles in [good] * 10 + [bad] * 3 + [good] + [bad] * 4:
        for nibble in nibbles:
            entries += deframer.push(nibble)
    kinds = [kind for kind, _ in entries]
    assert kinds == (["lock", "marker"] + ["frame_error"] * 3 + ["marker"]
                     + ["frame_error"] * 3 + ["unlock"])
    assert not deframer.locked


# R5 and S3: a returning link joins only after the high mark
def test_returning_link_drops_late_records():
    steps = open_run([0, 1], 0)
    steps += [hit(0, 1, 1, 0, 10, 0, 3), hit(1, 7, 7, 0, 11, 0, 4)]
    steps.append(clock_loss(1))
    steps += [hit(0, 1, 5, 0, 20, 0, 5)]
    steps += sync(1)
    steps += [hit(1, 7, 9, 0, 15, 0, 6), hit(1, 7, 11, 0, 25, 0, 8)]
    steps += drain([0, 1])
    model = run(steps)
    assert model.links[1].counters["late_drops"] == 1
    assert model.words == [
        orbit_word(0),
        event_word(0, 1, 1, 10, 0, 3),
        event_word(1, 7, 7, 11, 0, 4),
        event_word(0, 1, 5, 20, 0, 5),
        event_word(1, 7, 11, 25, 0, 8),
    ]


# A link whose front-end trails the others by 25 buckets rejoins: its first
# hit, behind the high mark, makes it present with the high mark as its join
# mark, and link 0 waits for it from then on.
def trailing_steps():
    steps = open_run([0, 1], 0)
    steps += [hit(0, 1, 1, 0, 40, 0, 3), hit(1, 9, 1, 0, 41, 0, 4)]
    steps.append(clock_loss(1))
    steps += [hit(0, 1, 11 + k, 0, bucket, 0, 5) for k, bucket in enumerate(range(100, 160, 10))]
    steps += sync(1)
    for k, bucket in enumerate(range(160, 230, 10)):
        steps += [hit(0, 1, 21 + k, 0, bucket, 0, 6), hit(1, 9, 21 + k, 0, bucket - 25, 0, 7)]
    return steps


def test_trailing_link_rejoins_behind_join_mark():
    steps = trailing_steps()
    first_late = steps.index(hit(1, 9, 21, 0, 135, 0, 7))
    first_merged = steps.index(hit(1, 9, 24, 0, 165, 0, 7))
    model = run(steps[:first_late + 2])
    link = model.links[1]
    assert link.present
    assert link.join_mark == (bm.make_time(0, 160, 0), 0)
    assert link.counters["late_drops"] == 1
    assert [bm.record_time(record) >> 5 for record in model.links[0].records] == [170]

    model = run(steps[:first_merged + 1])
    assert model.links[1].counters["late_drops"] == 3
    assert model.links[1].join_mark is None

    model = run(steps + drain([0, 1]))
    assert model.links[1].counters["late_drops"] == 3
    assert model.links[0].counters["late_drops"] == 0
    expected = [orbit_word(0), event_word(0, 1, 1, 40, 0, 3), event_word(1, 9, 1, 41, 0, 4)]
    expected += [event_word(0, 1, 11 + k, bucket, 0, 5) for k, bucket in enumerate(range(100, 160, 10))]
    expected.append(event_word(0, 1, 21, 160, 0, 6))
    for k in range(1, 7):
        if k <= 4:
            expected.append(event_word(1, 9, 23 + k, 155 + 10 * k, 0, 7))
        expected.append(event_word(0, 1, 21 + k, 160 + 10 * k, 0, 6))
    assert model.words == expected


# An item at the join mark's time passes only when its link is after the mark's
@pytest.mark.parametrize("returning", [0, 1])
def test_join_mark_compares_keys(returning):
    other = 1 - returning
    steps = open_run([0, 1], 0)
    steps.append(clock_loss(returning))
    steps += [hit(other, 1, 1 + k, 0, bucket, 0, 3) for k, bucket in enumerate(range(100, 170, 10))]
    steps += sync(returning)
    steps += [hit(returning, 9, 1, 0, 150, 0, 4), hit(returning, 9, 2, 0, 160, 0, 5),
              hit(returning, 9, 3, 0, 165, 0, 6), hit(other, 1, 9, 0, 170, 0, 7)]
    steps += drain([0, 1])
    model = run(steps)
    passes = returning > other
    assert model.links[returning].counters["late_drops"] == (1 if passes else 2)
    expected = [orbit_word(0)] + [event_word(other, 1, 1 + k, bucket, 0, 3)
                                  for k, bucket in enumerate(range(100, 170, 10))]
    if passes:
        expected.append(event_word(returning, 9, 2, 160, 0, 5))
    expected += [event_word(returning, 9, 3, 165, 0, 6), event_word(other, 1, 9, 170, 0, 7)]
    assert model.words == expected


# A returning link that sends only markers behind the high mark stays absent
# and never holds up the others; a marker after the high mark joins.
def test_returning_link_with_late_markers_stays_absent():
    steps = open_run([0, 1], 0)
    steps += [hit(0, 1, 1, 0, 40, 0, 3), hit(1, 9, 1, 0, 41, 0, 4)]
    steps += [clock_loss(1), hit(0, 1, 2, 0, 50, 0, 3)]
    steps += sync(1)
    for k, bucket in enumerate(range(100, 170, 10)):
        steps += [hit(0, 1, 11 + k, 0, bucket, 0, 5), marker(1, 0, bucket - 25)]
    model = run(list(steps))
    link = model.links[1]
    assert not link.present
    assert link.counters["markers"] == 8
    assert link.counters["late_drops"] == 7
    assert model.links[0].records == []
    assert model.counters["merge_records"] == 10

    steps.append(marker(1, 0, 165))
    model = run(list(steps))
    assert model.links[1].present
    assert model.links[1].counters["late_drops"] == 7

    steps += drain([0, 1])
    model = run(steps)
    assert model.words == [orbit_word(0), event_word(0, 1, 1, 40, 0, 3), event_word(1, 9, 1, 41, 0, 4),
                           event_word(0, 1, 2, 50, 0, 3)] + [
        event_word(0, 1, 11 + k, bucket, 0, 5) for k, bucket in enumerate(range(100, 170, 10))]


# Level-1 node n1 keeps link 2's key when link 2 leaves. Link 0 goes on for
# 300 orbits, more than half the time range, and link 2 then returns with
# hits ahead of link 0. A kept key would now compare as later than link 0's
# and refuse the join, so the node must have dropped it.
def test_stale_level_one_key_does_not_block_a_join():
    orbits = range(50, 350, 50)
    steps = open_run([0, 2], 0)
    steps += [hit(2, 7, 7, 1, 5, 0, 2), hit(0, 1, 1, 1, 10, 0, 3)]
    steps.append(clock_loss(2))
    steps += [hit(0, 1, 3, orbit, 0, 0, 4) for orbit in orbits]
    steps += sync(2)
    steps += [hit(2, 7, 9, 300, 50, 0, 5), hit(0, 1, 5, 300, 100, 0, 6), hit(2, 7, 11, 300, 150, 0, 7)]
    model = run(list(steps))
    assert model.links[2].present
    assert model.links[2].counters["late_drops"] == 0

    model = run(steps + drain([0, 2]))
    expected = [orbit_word(1), event_word(2, 7, 7, 5, 0, 2), event_word(0, 1, 1, 10, 0, 3)]
    for orbit in orbits:
        expected += [orbit_word(orbit), event_word(0, 1, 3, 0, 0, 4)]
    expected += [event_word(2, 7, 9, 50, 0, 5), event_word(0, 1, 5, 100, 0, 6), event_word(2, 7, 11, 150, 0, 7)]
    assert model.words == expected
    assert sum(link.counters["late_drops"] for link in model.links) == 0


# A link behind the join mark of a higher link shows the mark's time with
# link number 7. Its own number would give a key before the high mark, which
# the root would then pass on as a marker after the record that set the mark.
@pytest.mark.parametrize("returning", [0, 1])
def test_join_mark_of_higher_link_shown_above_every_link(returning):
    other = 1 - returning
    mark_time = bm.make_time(0, 160, 0)
    shown_link = bm.LINK_ABOVE_ALL if other > returning else returning
    steps = open_run([0, 1], 0)
    steps.append(clock_loss(returning))
    steps += [hit(other, 1, 1 + k, 0, bucket, 0, 3) for k, bucket in enumerate(range(100, 170, 10))]
    steps += sync(returning)
    steps.append(hit(returning, 9, 1, 0, 150, 0, 4))
    model = run(list(steps))
    link = model.links[returning]
    assert link.join_mark == (mark_time, other)
    assert link.head() == ("bound", bm.marker_record(mark_time), shown_link)
    assert model.last_marker == (mark_time, other)

    # the other link moves on, so the returning link's bound becomes the marker
    steps.append(marker(other, 0, 170))
    model = run(list(steps))
    assert model.last_marker == (mark_time, shown_link)
    assert not bm.key_before(model.last_marker, model.high)

    steps += [hit(returning, 9, 2, 0, 160, 0, 5), hit(returning, 9, 3, 0, 165, 0, 6),
              hit(other, 1, 9, 0, 170, 0, 7)]
    steps += drain([0, 1])
    model = run(steps)
    passes = returning > other
    assert model.links[returning].counters["late_drops"] == (1 if passes else 2)
    expected = [orbit_word(0)] + [event_word(other, 1, 1 + k, bucket, 0, 3)
                                  for k, bucket in enumerate(range(100, 170, 10))]
    if passes:
        expected.append(event_word(returning, 9, 2, 160, 0, 5))
    expected += [event_word(returning, 9, 3, 165, 0, 6), event_word(other, 1, 9, 170, 0, 7)]
    assert model.words == expected


# The root's last marker is a candidate of the high mark only while it is the
# latest. Kept for 300 orbits behind newer level-1 keys, it would compare as
# later than all of them and become the high mark again.
def test_root_marker_dropped_from_high_mark_once_not_latest():
    model = bm.BivalveModel()
    marker_key = (bm.make_time(1, 0, 0), 1)
    model.register_high(bm.ROOT_CANDIDATE, marker_key)
    assert model.high == marker_key
    assert model.candidates == [None, None, None, marker_key]

    # equal keys go to the lower index, so the marker is dropped
    model.register_high(0, marker_key)
    assert model.high == marker_key
    assert model.candidates == [marker_key, None, None, None]

    for orbit in range(50, 350, 50):
        key = (bm.make_time(orbit, 0, 0), 0)
        model.register_high(0, key)
        assert model.high == key
        assert model.candidates == [key, None, None, None]

    # a marker just emitted stays even where it loses the tie
    model.register_high(bm.ROOT_CANDIDATE, key)
    assert model.candidates == [key, None, None, key]

    # a later marker is the latest and drops the level-1 key
    marker_key = (bm.make_time(300, 0, 0), bm.LINK_ABOVE_ALL)
    model.register_high(bm.ROOT_CANDIDATE, marker_key)
    assert model.high == marker_key
    assert model.candidates == [None, None, None, marker_key]


# A record that leaves after the last marker retires it, and one with the
# marker's own key does not. The next bound is emitted in the same step, so
# the marker is read as each record goes on to the bunch window.
class MarkerProbe(bm.BivalveModel):
    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.markers_seen = []

    def bunch(self, link, record):
        self.markers_seen.append(self.last_marker)
        super().bunch(link, record)


def test_record_after_last_marker_retires_it():
    marker_key = (bm.make_time(0, 10, 0), 1)
    steps = open_run([0, 1], 0)
    steps += [marker(1, 0, 10), hit(0, 1, 1, 0, 20, 0, 3), hit(0, 1, 2, 0, 30, 0, 3)]
    steps += [hit(1, 7, 7, 0, 10, 0, 4), hit(1, 7, 8, 0, 25, 0, 4)]
    print(f"model: {len(steps)} steps with the marker probe")
    model = MarkerProbe({}, OPEN_TABLE).run(steps)
    assert model.markers_seen == [marker_key, None, None]
    assert model.last_marker == (bm.make_time(0, 25, 0), 1)
    assert model.high == (bm.make_time(0, 25, 0), 1)
    assert [bm.record_time(record) >> 5 for record in model.links[0].records] == [30]


# S4: records stored at unlock are merged before the link leaves
def test_unlocked_link_drains_in_order():
    steps = open_run([0, 1], 0)
    steps += [hit(0, 1, 1, 0, 10, 0, 3), hit(0, 1, 5, 0, 12, 0, 4)]
    steps.append(clock_loss(0))
    model = run(list(steps))
    assert model.links[0].present
    assert len(model.links[0].records) == 2

    steps += [hit(1, 7, 7, 0, 11, 0, 6)]
    steps += drain([1])
    model = run(steps)
    assert not model.links[0].present
    assert model.words == [
        orbit_word(0),
        event_word(0, 1, 1, 10, 0, 3),
        event_word(1, 7, 7, 11, 0, 6),
        event_word(0, 1, 5, 12, 0, 4),
    ]


def test_bunch_window_drops_outside_window_and_disabled_class():
    table = dict(OPEN_TABLE)
    table[40] = (2 << 16) | (9 << 8) | 4  # fine 4 to 9, class 2
    steps = open_run([0], 3)
    steps += [hit(0, 1, 1, 3, 40, 3, 1), hit(0, 1, 5, 3, 40, 4, 2), hit(0, 1, 9, 3, 40, 9, 3),
              hit(0, 1, 13, 3, 40, 10, 4)]
    steps += drain([0])
    model = bm.BivalveModel({}, table).run(steps)
    assert model.words == [orbit_word(3), event_word(0, 1, 5, 40, 4, 2, 2),
                           event_word(0, 1, 9, 40, 9, 3, 2)]
    assert model.counters["bunch_drops"] == 2

    model = bm.BivalveModel({"gate_enable": 0xFB}, table).run(steps)
    assert model.words == []
    assert model.counters["bunch_drops"] == 4


def test_tot_sum_saturates():
    steps = open_run([0], 2)
    steps += [hit(0, 4, 4, 2, 1, 0, 255)] + [hit(0, 4, 5, 2, 1, 0, 250) for k in range(8)]
    steps += drain([0])
    model = run(steps)
    assert model.words == [orbit_word(2), event_word(0, 4, 4, 1, 0, 2047)]


def test_command_line_case():
    case = ROOT / "tests" / "cases" / "model_r14.json"
    result = subprocess.run([sys.executable, str(ROOT / "model" / "bivalve_model.py"), str(case), "--status"],
                            capture_output=True, text=True, check=True)
    words = [int(line, 16) for line in result.stdout.split()]
    assert words == [
        orbit_word(0),
        event_word(0, 10, 11, 31, 8, 210),
        event_word(1, 50, 50, 31, 18, 7),
    ]
    status = json.loads(result.stderr)
    assert status["chip"]["window_merges"] == 1
    assert status["links"][0]["records"] == 2


def test_tot_tie_keeps_entry_pixel():
    steps = open_run([0], 2)
    steps += [hit(0, 4, 4, 2, 1, 0, 50), hit(0, 4, 5, 2, 1, 3, 50)]
    steps += drain([0])
    model = run(steps)
    assert model.words == [orbit_word(2), event_word(0, 4, 4, 1, 0, 100)]


# a relock while records are still stored must not let older records in
def test_relock_while_present_drops_older_records():
    steps = open_run([0, 1], 0)
    steps += [hit(0, 1, 1, 0, 10, 0, 3), hit(0, 1, 5, 0, 12, 0, 4)]
    steps += [{"link": 0, "frame": 0}] * 4
    steps += sync(0)
    steps += [hit(0, 1, 9, 0, 5, 0, 5), hit(0, 1, 13, 0, 14, 0, 6)]
    model = run(list(steps))
    link = model.links[0]
    assert link.counters["frame_errors"] == 4
    assert link.counters["late_drops"] == 1
    assert link.present and len(link.records) == 3

    steps += [hit(1, 7, 7, 0, 20, 0, 7)]
    steps += drain([0, 1])
    model = run(steps)
    assert model.words == [
        orbit_word(0),
        event_word(0, 1, 1, 10, 0, 3),
        event_word(0, 1, 5, 12, 0, 4),
        event_word(0, 1, 13, 14, 0, 6),
        event_word(1, 7, 7, 20, 0, 7),
    ]


# S5 after an unlock: the hunt counts its rounds from the nibble after the bad header
def test_s5_hunt_after_unlock_starts_a_round():
    record = bm.hit_record(1, 2, bm.HEADER_HIT << 5, 1, 3, 0x11)
    same = frame(bm.HEADER_HIT, record)
    bad = frame(0x0, record)
    changed = frame(bm.HEADER_HIT, bm.hit_record(1, 2, 0xB << 5, 1, 3, 0x11))
    deframer = bm.Deframer()
    entries = []
    for nibbles in [changed] * 10 + [bad] * 4 + [same] * 10 + [changed] * 8:
        for nibble in nibbles:
            entries += deframer.push(nibble)
    kinds = [kind for kind, _ in entries]
    assert kinds == ["lock", "hit"] + ["frame_error"] * 3 + ["unlock", "lock"] + ["hit"] * 3
    assert deframer.lock_position == bm.FRAME_NIBBLES - 1


# busy hysteresis: link 0 holds hits, and markers of link 1 release them one
# at a time, so the fill is the hits held beyond the six of the head
class FillDriver:
    def __init__(self, **settings):
        self.model = run(open_run([0, 1], 1), **settings)
        self.sent = 0
        self.taken = 0

    def step(self, step):
        self.model.apply(step)
        return self.model

    def fill_to(self, target):
        held = target + bm.HEAD_RECORDS if target > 0 else min(self.sent - self.taken, bm.HEAD_RECORDS)
        while self.sent - self.taken < held:
            self.step(hit(0, 1 + self.sent % 200, 5, 2 + self.sent // 4, 100 + 200 * (self.sent % 4), 5, 9))
            self.sent += 1
        while self.sent - self.taken > held:
            self.step(marker(1, 2 + self.taken // 4, 100 + 200 * (self.taken % 4), 6))
            self.taken += 1
        assert self.model.links[0].fill() == target
        return self.model.busy

    def write(self, address, value):
        return self.step({"event": "write", "address": address, "value": value}).busy


def test_busy_registers_read_back():
    model = bm.BivalveModel()
    assert model.read_register(0x405) == 768
    assert model.read_register(0x406) == 0
    model.write_register(0x406, 0xFFFFFFFF)
    assert model.read_register(0x406) == 0x7FF
    assert model.read_register(0x405) == 768
    model.write_register(0x405, 0x2AA)
    model.write_register(0x407, 0x123)
    assert model.read_register(0x406) == 0x7FF
    assert model.read_register(0x405) == 0x2AA
    assert model.read_register(0x407) == 0


def test_busy_without_hysteresis_follows_threshold():
    driver = FillDriver(busy_threshold=4)
    assert [driver.fill_to(fill) for fill in (3, 4, 5, 4, 5, 4, 6, 0)] == [
        False, False, True, False, True, False, True, False]


def test_busy_hovering_fill_keeps_busy():
    driver = FillDriver(busy_threshold=4, busy_hysteresis=2)
    assert [driver.fill_to(fill) for fill in (4, 5, 4, 3, 4, 5, 3, 2, 3, 4, 5)] == [
        False, True, True, True, True, True, True, False, False, False, True]


@pytest.mark.parametrize("hysteresis, mark", [(0, 4), (1, 3), (3, 1), (4, 0), (5, 0), (2047, 0)])
def test_busy_ends_at_release_mark(hysteresis, mark):
    driver = FillDriver(busy_threshold=4, busy_hysteresis=hysteresis)
    assert driver.fill_to(5)
    for fill in range(4, mark, -1):
        assert driver.fill_to(fill), f"busy ended at fill {fill}"
    assert not driver.fill_to(mark)


def test_busy_register_writes_while_busy():
    driver = FillDriver(busy_threshold=4, busy_hysteresis=2)
    assert driver.fill_to(5)
    assert driver.fill_to(3)
    assert not driver.write(0x406, 1)
    assert not driver.write(0x406, 3)
    assert not driver.write(0x406, 2)
    assert driver.fill_to(5)
    assert driver.write(0x405, 6)
    assert not driver.fill_to(4)
    assert driver.write(0x405, 3)
    assert not driver.write(0x405, 7)
    assert driver.write(0x405, 2)
    assert driver.fill_to(1)
    assert not driver.fill_to(0)


def test_busy_cleared_by_disable_and_kept_by_arm():
    driver = FillDriver(busy_threshold=4, busy_hysteresis=2)
    assert driver.fill_to(5)
    assert driver.fill_to(3)
    assert driver.step(control(3, arm=1)).busy
    assert not driver.step(control(1)).busy
    assert not driver.model.links[1].busy
    assert driver.model.status()["busy"] is False


# busy history: each link's busy state since the last run arm
def test_busy_seen_kept_after_the_fill_falls():
    driver = FillDriver(busy_threshold=4)
    assert driver.model.status()["busy_seen"] == [False] * 6
    assert not driver.fill_to(4)
    assert driver.model.status()["busy_seen"] == [False] * 6
    assert driver.fill_to(5)
    assert not driver.fill_to(0)
    assert driver.model.status()["busy_seen"] == [True] + [False] * 5


def test_busy_seen_cleared_by_arm_unless_busy():
    driver = FillDriver(busy_threshold=4)
    assert driver.fill_to(5)
    assert not driver.fill_to(3)
    driver.step(control(3))
    assert driver.model.links[0].busy_seen
    driver.step(control(3, arm=1))
    assert not driver.model.links[0].busy_seen
    assert driver.fill_to(5)
    driver.step(control(3, arm=1))
    assert driver.model.links[0].busy_seen
    assert not driver.fill_to(2)
    assert driver.model.links[0].busy_seen


def test_busy_seen_kept_by_disable():
    driver = FillDriver(busy_threshold=4)
    assert driver.fill_to(5)
    assert not driver.step(control(2)).busy
    assert driver.model.status()["busy_seen"] == [True] + [False] * 5


def test_busy_seen_kept_by_arm_that_disables_a_busy_link():
    driver = FillDriver(busy_threshold=4)
    assert driver.fill_to(5)
    assert not driver.step(control(2, arm=1)).busy
    assert driver.model.status()["busy_seen"] == [True] + [False] * 5
    driver.step(control(2, arm=1))
    assert driver.model.status()["busy_seen"] == [False] * 6
