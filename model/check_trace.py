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

# Settling after a handshake, and the idle span that makes a waiver certain,
# as the testbench counts them.
NOTIFY_SETTLE = 3
CREDIT_SETTLE = 16
WAIVER_IDLE = 32
OPTION_LIMIT = 16
CREDITED = None


class Replay:
    def __init__(self):
        self.scheduler = model.Scheduler()
        self.credit_end = [-1] * model.VOQS
        self.credited_at = [0] * model.VOQS
        self.open_reads = []
        self.errors = []
        self.commands = 0
        self.responses = 0
        self.written_at = [-1000] * model.DESTINATIONS
        self.touched = set()
        self.reset_voqs()

    def reset_voqs(self):
        # Deficit states the ports allow, as (deficit, fresh, prepaid); None
        # once the ports no longer tell.
        self.options = [{(0, False, False)} for _ in range(model.VOQS)]
        self.withdrawals = [0] * model.VOQS
        self.announced_at = [-1000] * model.VOQS
        self.backlog_start = [-1000] * model.VOQS
        self.backlog_end = [-1000] * model.VOQS

    def fail(self, cycle, message):
        self.errors.append("cycle %d: %s" % (cycle, message))

    # ELIGIBILITY HISTORY

    def eligible_since(self, voq, since):
        backlogged = self.scheduler.backlogged[voq] or self.backlog_end[voq] >= since
        end = self.credit_end[voq]
        return backlogged and (end is CREDITED or end >= since)

    def eligible_through(self, voq, since):
        return (self.scheduler.backlogged[voq] and self.backlog_start[voq] + NOTIFY_SETTLE <= since
                and self.credit_end[voq] is CREDITED and self.credited_at[voq] + CREDIT_SETTLE <= since)

    def class_voqs(self, voq):
        return [other for other in self.touched if other >> 7 == voq >> 7 and other != voq]

    def debt_rule(self, voq):
        """Base of a fresh visit in debt: 0 waived, 1 kept, 2 either."""
        since = self.announced_at[voq] - WAIVER_IDLE
        if not any(self.eligible_since(other, since) for other in self.touched if other != voq):
            return 0
        if any(self.eligible_through(other, since) for other in self.class_voqs(voq)):
            return 1
        return 2

    def alone(self, voq):
        since = self.announced_at[voq]
        return not any(self.scheduler.backlogged[other] or self.backlog_end[other] >= since
                       for other in self.class_voqs(voq))

    # DRR FOLD

    def fold(self, voq, length):
        state = self.scheduler
        quantum = model.QUANTUM_UNIT * state.quantum[voq & 0x7F]
        rule = self.debt_rule(voq)
        alone = self.alone(voq)
        folded = set()

        def add_quanta(base):
            total = model.saturate(base + quantum)
            while total <= 0:
                total = model.saturate(total + quantum)
            return total

        if self.options[voq] is None:
            if state.fresh[voq] and rule == 0 and not self.withdrawals[voq] and \
                    self.announced_at[voq] > self.written_at[voq & 0x7F]:
                folded.add(model.charge(quantum, length))
        else:
            for value, fresh, prepaid in self.options[voq]:
                charged = set()
                if prepaid:
                    if value > 0:
                        charged.add(value)
                    charged.add(model.saturate(value + quantum))
                elif fresh:
                    if value > 0 or rule != 1:
                        charged.add(model.charge(quantum, length))
                    if value <= 0 and rule != 0:
                        charged.add(model.charge(add_quanta(value), length))
                elif value <= 0:
                    charged.add(model.charge(add_quanta(value), length))
                else:
                    charged.add(model.charge(value, length))
                    if not alone:
                        charged.add(model.charge(model.saturate(value + quantum), length))
                # A removed entry had charged the packet, and each grant after
                # a removal may add one more quantum before it leaves.
                for value_charged in list(charged):
                    for _ in range(self.withdrawals[voq]):
                        value_charged = model.saturate(value_charged + quantum)
                        charged.add(value_charged)
                folded |= charged
        if folded and len(folded) <= OPTION_LIMIT:
            self.options[voq] = {(value, False, False) for value in folded}
        else:
            self.options[voq] = None
        self.withdrawals[voq] = 0

    # STREAMS

    def notify(self, cycle, word):
        state = self.scheduler
        if word >> 30 == model.KIND_NOTIFY:
            voq = word & 0x3FF
            self.touched.add(voq)
            if not state.backlogged[voq]:
                self.backlog_start[voq] = cycle
            self.announced_at[voq] = cycle
            state.notify(voq, (word >> 10) & 0x3FFF)
            if self.options[voq] is not None:
                self.options[voq] = {(value, True, prepaid) for value, _, prepaid in self.options[voq]}
            end = self.credit_end[voq]
            if end is not CREDITED and end >= cycle:
                self.withdrawals[voq] += 1
            return
        kind = word >> 30
        table = (word >> 24) & 3
        index = (word >> 14) & 0x3FF
        if kind == model.KIND_WRITE and table == model.TABLE_QUANTUM and word & 0xFFF:
            destination = index & 0x7F
            self.written_at[destination] = cycle
            for class_index in range(model.CLASSES):
                voq = model.voq_number(class_index, destination)
                if state.backlogged[voq] or state.outstanding[voq]:
                    self.options[voq] = None
        at_rest = not state.backlogged[index] and not state.outstanding[index] and not self.withdrawals[index]
        expected = state.config(word)
        if table == model.TABLE_QUANTUM or kind != model.KIND_READ:
            mask = 0xFFFFFFFF if kind != model.KIND_RESERVED else 0xFF000000
            choices = [expected]
        elif table == model.TABLE_DEFICIT and at_rest and self.options[index] is not None:
            mask = 0xFFFFFFFF
            choices = [(expected & ~0x9FFFF) | (value & 0xFFFF) | (fresh << 16) | (prepaid << 19)
                       for value, fresh, prepaid in sorted(self.options[index])]
        elif table == model.TABLE_DEFICIT and at_rest:
            mask = 0xFFFF0000
            choices = [expected]
        else:
            mask = 0xFF000000
            choices = [expected]
        self.open_reads.append((choices, mask))

    def head(self, cycle, word):
        state = self.scheduler
        voq = word & 0x3FF
        empty = (word >> 24) & 1
        if not state.outstanding[voq]:
            self.fail(cycle, "head return for VOQ %d with no command open" % voq)
        state.head_return(voq, (word >> 10) & 0x3FFF, empty)
        if empty and not state.backlogged[voq]:
            self.backlog_end[voq] = cycle

    def credit(self, cycle, word):
        voq = word & 0x3FF
        credited = (word >> 10) & 1
        self.scheduler.credited[voq] = bool(credited)
        if credited:
            if self.credit_end[voq] is not CREDITED:
                self.credited_at[voq] = cycle
            self.credit_end[voq] = CREDITED
        elif self.credit_end[voq] is CREDITED:
            self.credit_end[voq] = cycle + WITHDRAW_LIMIT
            if self.scheduler.backlogged[voq] or self.scheduler.outstanding[voq]:
                self.withdrawals[voq] += 1

    def command(self, cycle, word):
        state = self.scheduler
        if word >> 31:
            self.responses += 1
            if not self.open_reads:
                self.fail(cycle, "response %08x with no configuration packet open" % word)
                return
            choices, mask = self.open_reads.pop(0)
            if all((word ^ choice) & mask for choice in choices):
                self.fail(cycle, "response %08x, model %s under mask %08x" % (
                    word, " or ".join("%08x" % choice for choice in choices), mask))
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
        if end is not CREDITED and cycle > end:
            self.fail(cycle, "command for VOQ %d after its credit ended" % voq)
        if length != state.head_length[voq]:
            self.fail(cycle, "command for VOQ %d with length %d, head %d" % (voq, length, state.head_length[voq]))
        self.fold(voq, length)
        state.fresh[voq] = False
        state.outstanding[voq] = True

    def core_reset(self, cycle):
        state = self.scheduler
        credited = state.credited
        for voq in range(model.VOQS):
            if state.backlogged[voq]:
                self.backlog_end[voq] = cycle
        state.core_reset()
        state.credited = credited
        self.reset_voqs()
        self.open_reads = []

    def fabric_reset(self, cycle):
        state = self.scheduler
        for voq in range(model.VOQS):
            end = self.credit_end[voq]
            if end is CREDITED or end > cycle:
                if state.backlogged[voq] or state.outstanding[voq]:
                    self.withdrawals[voq] += 1
                self.credit_end[voq] = cycle + FABRIC_RESET_LIMIT
        state.credited = [False] * model.VOQS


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
