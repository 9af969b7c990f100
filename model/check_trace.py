#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import voq_model as model

# Core cycles, after the handshake of a withdrawal and after the fabric reset
# starts, during which a credit may still release a command.
WITHDRAW_LIMIT = 25
FABRIC_RESET_LIMIT = 300


class Replay:
    def __init__(self):
        self.scheduler = model.Scheduler()
        self.credit_end = [-1] * model.VOQS
        self.known = [True] * model.VOQS
        self.open_reads = []
        self.errors = []
        self.commands = 0
        self.responses = 0

    def fail(self, cycle, message):
        self.errors.append("cycle %d: %s" % (cycle, message))

    def notify(self, cycle, word):
        state = self.scheduler
        if word >> 30 == model.KIND_NOTIFY:
            voq = word & 0x3FF
            state.notify(voq, (word >> 10) & 0x3FFF)
            self.known[voq] = True
            return
        table = (word >> 24) & 3
        index = (word >> 14) & 0x3FF
        at_rest = not state.backlogged[index] and not state.outstanding[index] and self.known[index]
        expected = state.config(word)
        if table == model.TABLE_QUANTUM or word >> 30 != model.KIND_READ:
            mask = 0xFFFFFFFF if word >> 30 != model.KIND_RESERVED else 0xFF000000
        elif table == model.TABLE_DEFICIT and at_rest:
            mask = 0xFFFFFFFF
        else:
            mask = 0xFF000000
        self.open_reads.append((expected, mask))

    def head(self, cycle, word):
        voq = word & 0x3FF
        if not self.scheduler.outstanding[voq]:
            self.fail(cycle, "head return for VOQ %d with no command open" % voq)
        self.scheduler.head_return(voq, (word >> 10) & 0x3FFF, (word >> 24) & 1)

    def credit(self, cycle, word):
        voq = word & 0x3FF
        credited = (word >> 10) & 1
        self.scheduler.credit(voq, credited)
        if credited:
            self.credit_end[voq] = None
        else:
            if self.credit_end[voq] is None:
                self.credit_end[voq] = cycle + WITHDRAW_LIMIT
            if self.scheduler.backlogged[voq] or self.scheduler.outstanding[voq]:
                self.known[voq] = False

    def command(self, cycle, word):
        state = self.scheduler
        if word >> 31:
            self.responses += 1
            if not self.open_reads:
                self.fail(cycle, "response %08x with no configuration packet open" % word)
                return
            expected, mask = self.open_reads.pop(0)
            if (word ^ expected) & mask:
                self.fail(cycle, "response %08x, model %08x under mask %08x" % (word, expected, mask))
            return
        self.commands += 1
        voq = word & 0x3FF
        length = (word >> 10) & 0x3FFF
        if (word >> 28) & 7 != voq >> 7:
            self.fail(cycle, "command for VOQ %d with class %d" % (voq, (word >> 28) & 7))
        if not state.backlogged[voq] or not state.head_valid[voq]:
            self.fail(cycle, "command for VOQ %d, which is not backlogged" % voq)
        if state.outstanding[voq]:
            self.fail(cycle, "second command for VOQ %d before its head return" % voq)
        end = self.credit_end[voq]
        if end is not None and cycle > end:
            self.fail(cycle, "command for VOQ %d after its credit ended" % voq)
        if length != state.head_length[voq]:
            self.fail(cycle, "command for VOQ %d with length %d, head %d" % (voq, length, state.head_length[voq]))
        state.deficit[voq], _ = model.deficit_after(state.quantum[voq & 0x7F], [length],
                                                    state.deficit[voq], state.fresh[voq])
        state.fresh[voq] = False
        state.outstanding[voq] = True

    def core_reset(self, cycle):
        credited = self.scheduler.credited
        self.scheduler.core_reset()
        self.scheduler.credited = credited
        self.known = [True] * model.VOQS
        self.open_reads = []

    def fabric_reset(self, cycle):
        for voq in range(model.VOQS):
            if self.credit_end[voq] is None or self.credit_end[voq] > cycle:
                self.credit_end[voq] = cycle + FABRIC_RESET_LIMIT
            if self.scheduler.backlogged[voq] or self.scheduler.outstanding[voq]:
                self.known[voq] = False
        self.scheduler.fabric_reset()


def replay(lines):
    state = Replay()
    handlers = {"N": state.notify, "H": state.head, "F": state.credit, "C": state.command}
    for line in lines:
        fields = line.split()
        if len(fields) < 4 or fields[0] != "T":
            continue
        cycle = int(fields[1])
        if fields[2] == "R":
            if fields[3] == "core":
                state.core_reset(cycle)
            else:
                state.fabric_reset(cycle)
            continue
        handlers[fields[2]](cycle, int(fields[3], 16))
    return state


def main(argv):
    parser = argparse.ArgumentParser(prog="check_trace.py")
    parser.add_argument("transcript", nargs="?", help="bench output run with +trace (default: standard input)")
    args = parser.parse_args(argv)
    handle = open(args.transcript) if args.transcript else sys.stdin
    state = replay(handle)
    for error in state.errors[:20]:
        print("ERROR " + error)
    print("replayed %d commands and %d responses, %d errors" % (state.commands, state.responses, len(state.errors)))
    print("TRACE PASS" if not state.errors and state.commands else "TRACE FAIL")
    return 0 if not state.errors and state.commands else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
