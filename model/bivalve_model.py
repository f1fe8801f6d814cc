#!/usr/bin/env python3
"""Bivalve-ROC reference model"""

import argparse
import json
import sys

NUM_LINKS = 6
TIME_MASK = (1 << 24) - 1
HALF_RANGE = 1 << 23
HEADER_HIT = 0xA
HEADER_MARKER = 0x5
FRAME_NIBBLES = 13
HISTORY_CHECKS = 8
PRESENT_CHECKS = 6
UNLOCK_ERRORS = 4
BUFFER_RECORDS = 1024
HEAD_RECORDS = 6
SUM_MAX = 2047
ORBIT_WORD_LINK = 7
LINK_ABOVE_ALL = 7
LEVEL_ONE_NODES = 3
ROOT_CANDIDATE = LEVEL_ONE_NODES

LINK_COUNTERS = ("records", "markers", "frame_errors", "order_errors",
                 "late_drops", "overflow_drops", "start_drops", "clock_losses")
CHIP_COUNTERS = ("merge_records", "bunch_drops", "window_merges", "window_forced",
                 "out_frames", "out_events", "out_orbit_words")

DEFAULT_SETTINGS = {
    "link_enable": 0,
    "merge_hold": 0,
    "start_orbit": 0,
    "coinc_time": 16,
    "harmonic": 1024,
    "gate_enable": 0xFF,
    "busy_threshold": 768,
    "busy_hysteresis": 0,
    "window_depth": 16,
}

# settings registers by address, with their width; CONTROL reads back without
# the run arm bit
REGISTERS = {
    0x401: ("start_orbit", 9),
    0x402: ("coinc_time", 8),
    0x403: ("harmonic", 11),
    0x404: ("gate_enable", 8),
    0x405: ("busy_threshold", 11),
    0x406: ("busy_hysteresis", 11),
}
CONTROL = 0x400


# time and key order
def time_before(a, b):
    difference = (b - a) & TIME_MASK
    return 0 < difference < HALF_RANGE


def key_before(key_a, key_b):
    time_a, link_a = key_a
    time_b, link_b = key_b
    return time_before(time_a, time_b) or (time_a == time_b and link_a < link_b)


def latest_key(keys):
    # Compare every pair as the tree does, so equal keys go to the lower index.
    winners = [key is not None for key in keys]
    for first in range(len(keys)):
        for second in range(first + 1, len(keys)):
            if keys[first] is None or keys[second] is None:
                continue
            if key_before(keys[first], keys[second]):
                winners[first] = False
            else:
                winners[second] = False
    return winners.index(True) if True in winners else None


def make_time(orbit, bucket, fine):
    return (orbit << 15) | (bucket << 5) | fine


def hit_record(row, column, orbit, bucket, fine, tot):
    return (row << 40) | (column << 32) | (make_time(orbit, bucket, fine) << 8) | tot


def marker_record(time):
    return time << 8


def frame_nibbles(header, payload):
    frame = (header << 48) | payload
    return [(frame >> (48 - 4 * cycle)) & 0xF for cycle in range(FRAME_NIBBLES)]


def record_time(record):
    return (record >> 8) & TIME_MASK


class Deframer:
    """Frame lock and payload assembly on one link's nibble stream"""

    def __init__(self):
        self.hunt()

    def hunt(self):
        # the next nibble opens a round, and every position starts with bad checks
        self.locked = False
        self.position = FRAME_NIBBLES - 1
        self.history = [[False] * HISTORY_CHECKS for _ in range(FRAME_NIBBLES)]
        self.candidate = None
        self.errors = 0
        self.header = None
        self.payload = []

    def push(self, nibble):
        self.position = (self.position + 1) % FRAME_NIBBLES
        if self.locked:
            return self.locked_nibble(nibble)
        good = nibble in (HEADER_HIT, HEADER_MARKER)
        self.history[self.position] = self.history[self.position][1:] + [good]
        if self.position != FRAME_NIBBLES - 1:
            return []

        # a full position wins a round end when no other position is present
        full = [p for p, checks in enumerate(self.history) if all(checks)]
        present = [p for p, checks in enumerate(self.history) if sum(checks) >= PRESENT_CHECKS]
        winner = full[0] if full and len(present) == 1 else None
        if winner is not None and winner == self.candidate:
            self.locked = True
            self.lock_position = winner
            self.errors = 0
            return [("lock", None)]
        self.candidate = winner
        return []

    def locked_nibble(self, nibble):
        if self.position == self.lock_position:
            if nibble in (HEADER_HIT, HEADER_MARKER):
                self.errors = 0
                self.header = nibble
                self.payload = []
                return []
            self.errors += 1
            self.header = None
            if self.errors == UNLOCK_ERRORS:
                self.hunt()
                return [("unlock", None)]
            return [("frame_error", None)]
        if self.header is None:
            return []
        self.payload.append(nibble)
        if len(self.payload) < FRAME_NIBBLES - 1:
            return []
        payload = 0
        for value in self.payload:
            payload = (payload << 4) | value
        kind = "hit" if self.header == HEADER_HIT else "marker"
        self.header = None
        return [(kind, payload)]


class Link:
    """Receiver core side and buffer of one link"""

    def __init__(self, number):
        self.number = number
        self.counters = dict.fromkeys(LINK_COUNTERS, 0)
        # busy history, kept through a link's own reset
        self.busy_seen = False
        self.reset()

    def reset(self):
        self.deframer = Deframer()
        self.locked = False
        self.start_open = True
        self.predecessor = None
        self.records = []
        self.bound = None
        self.join_mark = None
        self.present = False
        self.busy = False

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    def head(self):
        if self.records:
            return ("record", self.records[0], self.number)
        if self.bound is not None:
            return ("bound", marker_record(self.bound), self.bound_link())
        return None

    def bound_link(self):
        # A join mark of a higher link is shown above every link, since the
        # link's own key of that time lies before the high mark.
        if self.join_mark is not None and self.join_mark[1] > self.number:
            return LINK_ABOVE_ALL
        return self.number

    def fill(self):
        # hits in the SRAM once the merge has settled: those beyond the head
        return max(len(self.records) - HEAD_RECORDS, 0)

    def leave_if_drained(self):
        if self.present and not self.locked and not self.records:
            self.present = False
            self.bound = None
            self.join_mark = None


class Window:
    """Coincidence window"""

    def __init__(self, depth):
        self.depth = depth
        self.entries = []
        self.newest = None

    def due(self):
        oldest = self.entries[0]
        return self.newest is not None and time_before(oldest["deadline"], self.newest)


class BivalveModel:
    def __init__(self, settings=None, table=None):
        self.settings = dict(DEFAULT_SETTINGS)
        self.settings.update(settings or {})
        self.table = dict(table or {})
        self.links = [Link(number) for number in range(NUM_LINKS)]
        self.window = Window(self.settings["window_depth"])
        self.counters = dict.fromkeys(CHIP_COUNTERS, 0)
        self.words = []
        self.events = []
        self.high = None
        self.candidates = [None] * (LEVEL_ONE_NODES + 1)
        self.last_marker = None
        self.last_orbit = None

    # inputs
    def apply(self, step):
        if "event" in step:
            self.link_event(step)
        elif "nibbles" in step:
            self.nibbles(step["link"], step["nibbles"])
        elif "frame" in step:
            self.nibbles(step["link"], frame_nibbles(step["frame"] >> 48, step["frame"] & ((1 << 48) - 1)))
        elif "hit" in step:
            hit = step["hit"]
            record = hit_record(hit["row"], hit["column"], hit["orbit"], hit["bucket"], hit["fine"], hit["tot"])
            self.nibbles(step["link"], frame_nibbles(HEADER_HIT, record))
        elif "marker" in step:
            self.nibbles(step["link"], frame_nibbles(HEADER_MARKER, marker_record(step["marker"])))
        else:
            raise ValueError(f"unknown step {step}")
        self.merge()
        self.judge_busy()

    def run(self, steps):
        for step in steps:
            self.apply(step)
        return self

    def link_event(self, step):
        kind = step["event"]
        if kind == "control":
            self.control(step.get("link_enable", 0), step.get("merge_hold", 0), step.get("arm", 0))
        elif kind == "write" and "address" in step:
            self.write_register(step["address"], step["value"])
        elif kind == "write":
            self.settings[step["setting"]] = step["value"]
        elif kind == "clock_loss":
            link = self.links[step["link"]]
            if self.enabled(link):
                link.count("clock_losses")
                link.locked = False
                link.deframer.hunt()
                link.leave_if_drained()
        else:
            raise ValueError(f"unknown event {kind}")

    def write_register(self, address, value):
        if address == CONTROL:
            self.control(value & 0x3F, (value >> 6) & 1, (value >> 7) & 1)
        elif address in REGISTERS:
            name, width = REGISTERS[address]
            self.settings[name] = value & ((1 << width) - 1)

    def read_register(self, address):
        # unmapped addresses read 0
        if address == CONTROL:
            return (self.settings["merge_hold"] << 6) | self.settings["link_enable"]
        if address in REGISTERS:
            name, width = REGISTERS[address]
            return self.settings[name] & ((1 << width) - 1)
        return 0

    # busy, judged on the settled fill after every step
    def release_mark(self):
        threshold = self.settings["busy_threshold"]
        hysteresis = self.settings["busy_hysteresis"]
        return threshold - hysteresis if hysteresis < threshold else 0

    def judge_busy(self):
        for link in self.links:
            limit = self.release_mark() if link.busy else self.settings["busy_threshold"]
            link.busy = self.enabled(link) and link.fill() > limit
            link.busy_seen = link.busy_seen or link.busy

    @property
    def busy(self):
        return any(link.busy and self.enabled(link) for link in self.links)

    def enabled(self, link):
        return bool((self.settings["link_enable"] >> link.number) & 1)

    def control(self, link_enable, merge_hold, arm):
        # The run arm clears the busy history in the cycle after the write,
        # in which each link's busy state is still the one from before the
        # new enables.
        if arm:
            for link in self.links:
                link.busy_seen = link.busy
        self.settings["link_enable"] = link_enable
        self.settings["merge_hold"] = merge_hold
        for link in self.links:
            if not self.enabled(link):
                link.reset()
        if arm:
            self.window = Window(self.settings["window_depth"])
            self.high = None
            self.candidates = [None] * (LEVEL_ONE_NODES + 1)
            self.last_marker = None
            self.last_orbit = None
            self.counters = dict.fromkeys(CHIP_COUNTERS, 0)
            for link in self.links:
                link.counters = dict.fromkeys(LINK_COUNTERS, 0)
                link.bound = None
                link.join_mark = None
                link.predecessor = None
                link.start_open = not self.enabled(link)

    # link receiver
    def nibbles(self, number, nibbles):
        link = self.links[number]
        if not self.enabled(link):
            return
        for nibble in nibbles:
            for kind, payload in link.deframer.push(nibble):
                self.link_entry(link, kind, payload)

    def link_entry(self, link, kind, payload):
        if kind == "lock":
            link.locked = True
            link.predecessor = None
            return
        if kind in ("frame_error", "unlock"):
            link.count("frame_errors")
            if kind == "unlock":
                link.locked = False
                link.leave_if_drained()
            return
        if not link.locked:
            return
        time = record_time(payload)

        # start-orbit filter
        if not link.start_open:
            orbit = time >> 15
            if (orbit - self.settings["start_orbit"]) % 512 >= 256:
                link.count("start_drops")
                return
            link.start_open = True

        # order check
        if link.predecessor is not None and time_before(time, link.predecessor):
            link.count("order_errors")
            return
        link.predecessor = time
        link.count("records" if kind == "hit" else "markers")
        self.deliver(link, kind, payload)

    # link buffer
    def deliver(self, link, kind, payload):
        time = record_time(payload)
        key = (time, link.number)
        if not link.present:
            if self.high is not None and not key_before(self.high, key):
                # A late hit still makes the link present, with the high mark
                # as its join mark, so that a link whose front-end trails the
                # others makes the tree wait for it. A late marker does not.
                link.count("late_drops")
                if kind == "hit":
                    link.present = True
                    link.join_mark = self.high
                    link.bound = self.high[0]
                return
            link.present = True
        elif link.join_mark is not None:
            if not key_before(link.join_mark, key):
                link.count("late_drops")
                return
        elif link.bound is not None and time_before(time, link.bound):
            # a relock while the link was still present restarts the order check
            link.count("late_drops")
            return
        link.join_mark = None
        link.bound = time
        if kind == "hit":
            if len(link.records) >= BUFFER_RECORDS:
                link.count("overflow_drops")
            else:
                link.records.append(payload)

    # merge tree, with no delay
    def merge(self):
        while True:
            present = [link for link in self.links if link.present]
            if not present:
                self.end_segment()
                return
            if self.settings["merge_hold"]:
                return
            heads = [(link, link.head()) for link in present]
            if any(head is None for _, head in heads):
                return
            link, (kind, record, shown_link) = heads[0]
            for other, (other_kind, other_record, other_link) in heads[1:]:
                if key_before((record_time(other_record), other_link), (record_time(record), shown_link)):
                    link, kind, record, shown_link = other, other_kind, other_record, other_link
            key = (record_time(record), shown_link)
            if kind == "bound":
                if self.last_marker is None or key_before(self.last_marker, key):
                    self.last_marker = key
                    self.register_high(ROOT_CANDIDATE, key)
                    self.window_item(key[0], None, None)
                return
            link.records.pop(0)
            self.register_high(link.number // 2, key)

            # A record after the last marker retires it, so that it cannot
            # age while records alone leave.
            if self.last_marker is not None and key_before(self.last_marker, key):
                self.last_marker = None

            self.counters["merge_records"] += 1
            link.leave_if_drained()
            self.bunch(link.number, record)

    # High mark. The candidates are the key each level-1 node took last and
    # the root's last marker. A candidate that is not the latest is dropped
    # unless it was just loaded, so that it cannot age past half the time
    # range after its links have left, and the latest always stays.
    def register_high(self, index, key):
        self.candidates[index] = key
        winner = latest_key(self.candidates)
        self.high = self.candidates[winner]
        self.candidates = [candidate if position in (winner, index) else None
                           for position, candidate in enumerate(self.candidates)]

    def end_segment(self):
        while self.window.entries:
            self.release()
        self.high = None
        self.candidates = [None] * (LEVEL_ONE_NODES + 1)
        self.last_marker = None

    # bunch window
    def bunch(self, link, record):
        bucket = (record >> 13) & 0x3FF
        fine = (record >> 8) & 0x1F
        word = self.table.get(bucket, 0)
        start = word & 0x1F
        end = (word >> 8) & 0x1F
        gate_class = (word >> 16) & 0x7
        if start <= fine <= end and (self.settings["gate_enable"] >> gate_class) & 1:
            self.window_item(record_time(record), link, (record, gate_class))
        else:
            self.counters["bunch_drops"] += 1

    # coincidence window
    def deadline(self, time):
        orbit = time >> 15
        position = (time & 0x7FFF) + self.settings["coinc_time"]
        if position >= self.settings["harmonic"] * 32:
            position -= self.settings["harmonic"] * 32
            orbit = (orbit + 1) % 512
        return (orbit << 15) | position

    def window_item(self, time, link, hit):
        window = self.window

        # entries past their deadline leave before the item is compared
        window.newest = time
        while window.entries and window.due():
            self.release()
        if hit is None:
            return

        record, gate_class = hit
        row = (record >> 40) & 0xFF
        column = (record >> 32) & 0xFF
        tot = record & 0xFF
        for entry in window.entries:
            entry_row = entry["pixel"] >> 8
            entry_column = entry["pixel"] & 0xFF
            if (entry["link"] == link and abs(entry_row - row) <= 1 and abs(entry_column - column) <= 1
                    and (entry_row, entry_column) != (row, column)
                    and not time_before(entry["deadline"], time)):
                entry["sum"] = min(entry["sum"] + tot, SUM_MAX)
                if tot > entry["largest"]:
                    entry["largest"] = tot
                    entry["pixel"] = (row << 8) | column
                self.counters["window_merges"] += 1
                return

        if len(window.entries) == window.depth:
            if not time_before(window.entries[0]["deadline"], time):
                self.counters["window_forced"] += 1
            self.release()
        window.entries.append({
            "link": link, "pixel": (row << 8) | column, "time": time,
            "deadline": self.deadline(time), "gate_class": gate_class,
            "largest": tot, "sum": tot,
        })

    def release(self):
        entry = self.window.entries.pop(0)
        time = entry["time"]
        orbit = time >> 15
        word = ((entry["link"] << 45) | (entry["pixel"] << 29) | (((time >> 5) & 0x3FF) << 19)
                | ((time & 0x1F) << 14) | (entry["gate_class"] << 11) | entry["sum"])
        self.events.append((orbit << 48) | word)
        self.send(orbit, word)

    # output port
    def send(self, orbit, word):
        if self.last_orbit != orbit:
            self.words.append((ORBIT_WORD_LINK << 45) | orbit)
            self.counters["out_frames"] += 1
            self.counters["out_orbit_words"] += 1
            self.last_orbit = orbit
        self.words.append(word)
        self.counters["out_frames"] += 1
        self.counters["out_events"] += 1

    def status(self):
        return {
            "chip": dict(self.counters),
            "links": [dict(link.counters) for link in self.links],
            "present": [link.present for link in self.links],
            "locked": [link.locked for link in self.links],
            "busy": self.busy,
            "busy_seen": [link.busy_seen for link in self.links],
        }


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    table = {}
    if "table_default" in case:
        table = dict.fromkeys(range(1024), int(str(case["table_default"]), 0))
    for bucket, word in case.get("table", {}).items():
        table[int(bucket, 0)] = int(str(word), 0)
    steps = []
    for step in case["steps"]:
        step = dict(step)
        if "frame" in step:
            step["frame"] = int(str(step["frame"]), 0)
        steps.append(step)
    return case.get("settings", {}), table, steps


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bivalve-ROC reference model")
    parser.add_argument("case", help="JSON file with settings, table and steps")
    parser.add_argument("--status", action="store_true", help="print the status counters as JSON")
    arguments = parser.parse_args(argv)

    settings, table, steps = load_case(arguments.case)
    model = BivalveModel(settings, table).run(steps)
    for word in model.words:
        print(f"{word:012x}")
    if arguments.status:
        print(json.dumps(model.status(), indent=1), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
