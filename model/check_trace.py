#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_trace.py
# Checks a traced bench run against the reference model
# ------------------------------------------------------------------

import sys
from collections import defaultdict

from vct_model import INSERT, LINE, LOOKUP, MISS, WRITEBACK, Credits, TagArray

RESPONSE_KINDS = (LINE, MISS, WRITEBACK)


class TraceError(Exception):
    pass


def fields(tokens, number):
    values = {}
    for token in tokens:
        if "=" not in token:
            raise TraceError("line %d: unexpected field %r" % (number, token))
        key, value = token.split("=", 1)
        values[key] = value
    return values


def hex_field(values, key, number):
    try:
        return int(values[key], 16)
    except (KeyError, ValueError):
        raise TraceError("line %d: field %s missing or not hexadecimal" % (number, key))


def parse(path):
    events = []
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            if not text.startswith("TRACE "):
                continue
            tokens = text.split()
            if len(tokens) < 3:
                raise TraceError("line %d: too short" % number)
            what = tokens[2]
            rest = tokens[3:]
            if what == "REQ":
                kind = rest[0]
                if kind not in (LOOKUP, INSERT):
                    raise TraceError("line %d: request kind %s" % (number, kind))
                values = fields(rest[1:], number)
                events.append(("request", number, kind, hex_field(values, "rtag", number),
                               hex_field(values, "addr", number), int(values.get("dirty", "0")),
                               hex_field(values, "data", number)))
            elif what == "RSP":
                kind = rest[0]
                values = fields(rest[1:], number)
                if kind in RESPONSE_KINDS:
                    events.append(("response", number, kind, hex_field(values, "rtag", number),
                                   hex_field(values, "addr", number), int(values["dirty"]),
                                   hex_field(values, "data", number)))
                elif kind == "RESTART":
                    restart_number = int(values["number"]) if "number" in values else None
                    events.append(("restart", number, hex_field(values, "rtag", number), int(values["valid"]),
                                   restart_number))
                else:
                    raise TraceError("line %d: response kind %s" % (number, kind))
            elif what == "RESET":
                if rest[0] in ("core", "rx", "cfg") and rest[1:] == ["low"]:
                    events.append(("reset", number, rest[0]))
                elif rest[0] == "release":
                    fields(rest[1:], number)
                else:
                    raise TraceError("line %d: reset event %s" % (number, " ".join(rest)))
            elif what == "RETURN":
                values = fields(rest, number)
                events.append(("credit", number, int(values["q"]), int(values["v"])))
            elif what == "HEADER":
                if rest[0] != INSERT:
                    raise TraceError("line %d: header of %s" % (number, rest[0]))
                events.append(("header", number, hex_field(fields(rest[1:], number), "rtag", number)))
            elif what == "START":
                values = fields(rest, number)
                events.append(("start", number, int(values["number"]) if "number" in values else None))
            elif what in ("ERROR", "LOST"):
                pass
            else:
                raise TraceError("line %d: unknown event %s" % (number, what))
    if not events:
        raise TraceError("no TRACE lines in %s" % path)
    return events


class Checker:
    def __init__(self):
        self.faults = []
        self.credits = Credits()
        self.requests = []
        self.pending = []
        self.episode = None
        self.epoch = 0
        self.epoch_end_core = {}
        self.actual = defaultdict(list)
        self.headers = {}
        self.summary = defaultdict(int)
        self.restarts = 0

    def fault(self, number, message):
        self.faults.append("line %d: %s" % (number, message))

    # ------------------------------------------------------------------
    # Pass 1: credits, acceptance and epochs
    # ------------------------------------------------------------------

    def resolve(self, number, rtag, valid):
        if self.episode == "core":
            for request in self.pending:
                request["status"] = "lost"
            self.epoch_end_core[self.epoch] = True
            self.epoch += 1
        else:
            last = -1
            if valid:
                for position in range(len(self.pending) - 1, -1, -1):
                    if self.pending[position]["rtag"] == rtag:
                        last = position
                        break
                if last < 0 and not any(r["status"] == "accepted" and r["rtag"] == rtag for r in self.requests):
                    self.fault(number, "RESTART names rtag %04x, which no accepted request carries" % rtag)
            for position, request in enumerate(self.pending):
                request["status"] = "accepted" if position <= last else "lost"
        self.pending = []
        self.episode = None

    def first_pass(self, events):
        for event in events:
            what, number = event[0], event[1]
            if what == "request":
                _, _, kind, rtag, address, dirty, data = event
                request = {"kind": kind, "rtag": rtag, "address": address, "dirty": dirty, "data": data,
                           "epoch": self.epoch, "status": None, "line": number}
                # an insert spends its credits with its header, and is
                # accepted only once its data has followed
                if kind == INSERT:
                    credited = self.headers.pop(rtag, None)
                    if credited is None:
                        raise TraceError("line %d: INSERT rtag %04x without a HEADER line" % (number, rtag))
                else:
                    credited = self.credits.running and self.credits.spend(kind)
                if not self.credits.running:
                    request["status"] = "lost"
                elif not credited:
                    request["status"] = "discarded"
                else:
                    self.pending.append(request)
                self.requests.append(request)
            elif what == "header":
                self.headers[event[2]] = self.credits.running and self.credits.spend(INSERT)
            elif what == "credit":
                for message in self.credits.returned(event[2], event[3]):
                    self.fault(number, message)
            elif what == "response":
                _, _, kind, rtag, address, dirty, data = event
                self.actual[(self.epoch, address)].append((kind, rtag, dirty, data, number))
            elif what == "reset":
                if event[2] == "core":
                    # requests still pending may or may not have been answered before the reset
                    self.restarts = 0
                    for request in self.pending:
                        request["status"] = "optional"
                    self.pending = []
                    self.episode = "core"
                elif event[2] == "rx" and self.episode is None:
                    self.episode = "rx"
            elif what == "restart":
                if self.episode is None:
                    self.fault(number, "RESTART without a reset")
                # RESTARTs are numbered from 1 after a core reset, modulo 256
                self.restarts += 1
                if event[4] is not None and event[4] != self.restarts % 256:
                    self.fault(number, "RESTART number %d, expected %d" % (event[4], self.restarts % 256))
                self.resolve(number, event[2], event[3])
                self.credits.restart()
            elif what == "start":
                # only the answer to the last RESTART, with no reset since, starts the link
                if self.episode is None and event[2] in (None, self.restarts % 256):
                    self.credits.start()
        for request in self.pending:
            request["status"] = "accepted"
        for request in self.requests:
            self.summary[request["status"]] += 1

    # ------------------------------------------------------------------
    # Pass 2: model responses against the transmitted ones
    # ------------------------------------------------------------------

    def second_pass(self):
        expected = defaultdict(list)
        model = None
        epoch = -1
        for index, request in enumerate(self.requests):
            if request["status"] not in ("accepted", "optional"):
                continue
            if request["epoch"] != epoch:
                model = TagArray()
                epoch = request["epoch"]
            if request["kind"] == LOOKUP:
                responses = model.lookup(index, request["rtag"], request["address"])
            else:
                responses = model.insert(index, request["rtag"], request["address"], request["dirty"],
                                         request["data"])
            for response in responses:
                response.optional = self.epoch_end_core.get(epoch, False)
                expected[(epoch, response.address)].append(response)

        writeback_lines = {}
        for key in set(expected) | set(self.actual):
            wanted = expected.get(key, [])
            seen = self.actual.get(key, [])
            position = 0
            for kind, rtag, dirty, data, number in seen:
                matched = False
                while position < len(wanted):
                    response = wanted[position]
                    position += 1
                    same = response.kind == kind and response.rtag == rtag and (
                        kind == MISS or (response.dirty == dirty and response.data == data))
                    if same:
                        matched = True
                        self.summary["matched"] += 1
                        if kind == WRITEBACK:
                            writeback_lines[(response.request, response.order)] = number
                        break
                    if not response.optional:
                        self.fault(number, "line %09x: expected %s, got %s rtag %04x dirty %d%s"
                                   % (key[1], response.describe(), kind, rtag, dirty,
                                      " with other data" if response.kind == kind and response.rtag == rtag else ""))
                        matched = True
                        break
                if not matched:
                    self.fault(number, "extra %s rtag %04x for line %09x" % (kind, rtag, key[1]))
            for response in wanted[position:]:
                if not response.optional:
                    self.fault(0, "missing %s" % response.describe())

        for (request, order), number in writeback_lines.items():
            earlier = writeback_lines.get((request, order - 1))
            if earlier is not None and earlier > number:
                self.fault(number, "WRITEBACKs of one insert left out of increasing line order")


def main():
    if len(sys.argv) != 2:
        print("usage: check_trace.py TRACE")
        return 2
    checker = Checker()
    try:
        events = parse(sys.argv[1])
    except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
        print("check_trace: cannot read %s: %s" % (sys.argv[1], error))
        return 1
    try:
        checker.first_pass(events)
        checker.second_pass()
    except TraceError as error:
        print("check_trace: cannot check %s: %s" % (sys.argv[1], error))
        return 1
    summary = checker.summary
    print("check_trace: %s: %d requests (%d accepted, %d lost to resets, %d without credit, %d around a core reset), "
          "%d responses matched" % (sys.argv[1], len(checker.requests), summary["accepted"], summary["lost"],
                                     summary["discarded"], summary["optional"], summary["matched"]))
    for message in checker.faults[:20]:
        print("check_trace: " + message)
    if checker.faults:
        print("check_trace: FAIL, %d faults" % len(checker.faults))
        return 1
    print("check_trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
