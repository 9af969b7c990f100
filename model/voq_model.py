#!/usr/bin/env python3
import argparse
import sys

VOQS = 1024
DESTINATIONS = 128
CLASSES = 8
QUANTUM_RESET = 2048
QUANTUM_UNIT = 8
DEFICIT_MIN = -32768
DEFICIT_MAX = 32767

KIND_NOTIFY = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_RESERVED = 3

TABLE_QUANTUM = 0
TABLE_DEFICIT = 1
TABLE_HEAD = 2
TABLE_ELIGIBILITY = 3


def saturate(value):
    return max(DEFICIT_MIN, min(DEFICIT_MAX, value))


def voq_number(class_index, destination):
    return (class_index << 7) | destination


def leaf_word(voq):
    return voq >> 5


# PACKET FORMATS

def notification(voq, length):
    return (KIND_NOTIFY << 30) | ((length & 0x3FFF) << 10) | (voq & 0x3FF)


def config_packet(kind, tag, table, index, data=0):
    return ((kind & 3) << 30) | ((tag & 0xF) << 26) | ((table & 3) << 24) | ((index & 0x3FF) << 14) | (data & 0xFFF)


def head_return(voq, length, empty):
    return ((1 if empty else 0) << 24) | ((length & 0x3FFF) << 10) | (voq & 0x3FF)


def credit_word(voq, credited):
    return ((1 if credited else 0) << 10) | (voq & 0x3FF)


def dequeue_command(voq, length):
    return ((voq >> 7) << 28) | ((length & 0x3FFF) << 10) | (voq & 0x3FF)


def response_word(error, tag, table, data):
    return (1 << 31) | ((1 if error else 0) << 30) | ((tag & 0xF) << 26) | ((table & 3) << 24) | (data & 0xFFFFFF)


def decode(word, stream):
    if stream == "notify":
        kind = word >> 30
        if kind == KIND_NOTIFY:
            return "notification voq %d length %d" % (word & 0x3FF, (word >> 10) & 0x3FFF)
        names = {KIND_WRITE: "write", KIND_READ: "read", KIND_RESERVED: "reserved"}
        return "configuration %s tag %d table %d index %d data %d" % (
            names[kind], (word >> 26) & 0xF, (word >> 24) & 3, (word >> 14) & 0x3FF, word & 0xFFF)
    if stream == "head":
        return "head return voq %d length %d empty %d" % (word & 0x3FF, (word >> 10) & 0x3FFF, (word >> 24) & 1)
    if stream == "credit":
        return "credit voq %d %s" % (word & 0x3FF, "grant" if (word >> 10) & 1 else "withdrawal")
    if word >> 31:
        return "response error %d tag %d table %d data %06x" % (
            (word >> 30) & 1, (word >> 26) & 0xF, (word >> 24) & 3, word & 0xFFFFFF)
    return "dequeue voq %d class %d length %d" % (word & 0x3FF, (word >> 28) & 7, (word >> 10) & 0x3FFF)


# DRR

def charge(total, length):
    """Deficit after a packet of the given length is sent from a positive sum."""
    # A zero-length packet takes the whole sum and ends the turn.
    if length == 0:
        return 0
    return saturate(total - length)


def visit(deficit, fresh, quantum, length, first=True, waiver=False, prepaid=False):
    """One visit: returns (sends, new deficit). The quantum is in units of 8 bytes."""
    base = deficit
    if fresh and (base > 0 or waiver):
        base = 0
    total = saturate(base + QUANTUM_UNIT * quantum) if fresh or first else base
    if prepaid:
        return True, total
    if total > 0:
        return True, charge(total, length)
    return False, total


def turn_goes_on(sends, deficit):
    return sends and deficit > 0


def trajectory(quantum, lengths, deficit=0, fresh=True, waiver=False):
    """Visits and deficit after each length sent by a VOQ alone in its class.
    Its round never ends while its turn goes on, so no quantum lands mid-turn."""
    steps = []
    first = True
    for length in lengths:
        visits = 0
        while True:
            visits += 1
            sends, deficit = visit(deficit, fresh, quantum, length, first, waiver)
            fresh = False
            first = not turn_goes_on(sends, deficit)
            if sends:
                break
        steps.append((length, visits, deficit))
    return steps


def deficit_after(quantum, lengths, deficit=0, fresh=True, waiver=False):
    """Deficit and visit count after a VOQ alone in its class has sent every length in order."""
    steps = trajectory(quantum, lengths, deficit, fresh, waiver)
    return steps[-1][2], sum(step[1] for step in steps)


class Scheduler:
    def __init__(self):
        self.quantum = [QUANTUM_RESET] * DESTINATIONS
        self.credited = [False] * VOQS
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.quantum = [QUANTUM_RESET] * DESTINATIONS
        self.deficit = [0] * VOQS
        self.fresh = [False] * VOQS
        self.outstanding = [False] * VOQS
        self.prepaid = [False] * VOQS
        self.backlogged = [False] * VOQS
        self.head_valid = [False] * VOQS
        self.head_length = [0] * VOQS
        self.pointer = [0] * CLASSES
        self.charged = [set() for _ in range(CLASSES)]
        self.served = [set() for _ in range(CLASSES)]
        self.entries = [[] for _ in range(CLASSES)]
        self.visits = [0] * VOQS

    def fabric_reset(self):
        for voq in range(VOQS):
            if self.credited[voq]:
                self.credit(voq, False)

    # EVENTS

    def notify(self, voq, length):
        self.head_valid[voq] = True
        self.head_length[voq] = length
        self.fresh[voq] = True
        self.backlogged[voq] = True

    def head_return(self, voq, length, empty):
        self.outstanding[voq] = False
        if not empty:
            self.head_valid[voq] = True
            self.head_length[voq] = length
        elif not self.fresh[voq]:
            self.head_valid[voq] = False
            self.head_length[voq] = 0
            self.backlogged[voq] = False

    def credit(self, voq, credited):
        self.credited[voq] = bool(credited)
        if credited:
            return
        # A removed entry has stored its deficit, so the VOQ is prepaid.
        entries = self.entries[voq >> 7]
        if voq in entries:
            entries.remove(voq)
            self.outstanding[voq] = False
            self.prepaid[voq] = True

    def eligible(self, voq):
        return self.backlogged[voq] and self.credited[voq] and not self.outstanding[voq] and self.head_valid[voq]

    def summary(self, word):
        return any(self.backlogged[v] and self.credited[v] for v in range(word * 32, word * 32 + 32))

    def alone(self, voq):
        """No other VOQ of the class is backlogged and credited."""
        base = voq & ~0x7F
        return not any(self.backlogged[v] and self.credited[v] for v in range(base, base + DESTINATIONS) if v != voq)

    def config(self, packet):
        kind = packet >> 30
        tag = (packet >> 26) & 0xF
        table = (packet >> 24) & 3
        index = (packet >> 14) & 0x3FF
        data = packet & 0xFFF
        if kind == KIND_RESERVED:
            return response_word(True, tag, table, 0)
        if kind == KIND_WRITE:
            if table != TABLE_QUANTUM or data == 0:
                return response_word(True, tag, table, 0)
            self.quantum[index & 0x7F] = data
            return response_word(False, tag, table, data)
        if table == TABLE_QUANTUM:
            return response_word(False, tag, table, self.quantum[index & 0x7F])
        if table == TABLE_DEFICIT:
            return response_word(False, tag, table, self.deficit_word(index))
        if table == TABLE_HEAD:
            return response_word(False, tag, table, self.head_length[index] | (self.head_valid[index] << 14))
        value = int(self.backlogged[index]) | (int(self.credited[index]) << 1) | (int(self.summary(leaf_word(index))) << 2)
        return response_word(False, tag, table, value)

    def deficit_word(self, voq):
        """Table 1 read data: stored deficit, fresh, outstanding, empty pending (never set here), prepaid."""
        return ((self.deficit[voq] & 0xFFFF) | (self.fresh[voq] << 16) | (self.outstanding[voq] << 17)
                | (self.prepaid[voq] << 19))

    # VISITS AND COMMANDS
    # A VOQ takes one turn per round of its class and is offered again in the
    # same round while its turn goes on. The round ends when no VOQ that can
    # be visited has its turn open. An outstanding VOQ is not waited for, so
    # callers return each head before asking for the next command.

    def visit(self, voq):
        class_index = voq >> 7
        destination = voq & 0x7F
        self.visits[voq] += 1
        first = voq not in self.charged[class_index]
        waiver = self.fresh[voq] and self.alone(voq)
        prepaid = self.prepaid[voq]
        sends, self.deficit[voq] = visit(self.deficit[voq], self.fresh[voq], self.quantum[destination],
                                         self.head_length[voq], first, waiver, prepaid)
        self.fresh[voq] = False
        self.charged[class_index].add(voq)
        if not turn_goes_on(sends, self.deficit[voq]):
            self.served[class_index].add(voq)
        if sends:
            self.prepaid[voq] = False
            self.outstanding[voq] = True
            self.entries[class_index].append(voq)
        return sends

    def top_class(self):
        for class_index in range(CLASSES - 1, -1, -1):
            if self.entries[class_index]:
                return class_index
            if any(self.eligible(voq_number(class_index, d)) for d in range(DESTINATIONS)):
                return class_index
        return None

    def visit_next(self, class_index):
        """Visits the next VOQ of the class in round-robin order; returns it, or None."""
        for new_round in range(2):
            for step in range(DESTINATIONS):
                destination = (self.pointer[class_index] + step) % DESTINATIONS
                voq = voq_number(class_index, destination)
                if self.eligible(voq) and voq not in self.served[class_index]:
                    self.pointer[class_index] = (destination + 1) % DESTINATIONS
                    self.visit(voq)
                    return voq
            self.charged[class_index].clear()
            self.served[class_index].clear()
            self.pointer[class_index] = 0
        return None

    def next_command(self):
        """Visits within the top class until an entry waits, then issues it."""
        class_index = self.top_class()
        if class_index is None:
            return None
        while not self.entries[class_index]:
            if self.visit_next(class_index) is None:
                return None
        voq = self.entries[class_index].pop(0)
        return voq, self.head_length[voq]


def drr_shares(voqs, quanta, lengths, commands):
    """Bytes per VOQ after a number of commands from one class of deep, credited VOQs."""
    scheduler = Scheduler()
    sent = {voq: 0 for voq in voqs}
    for voq, quantum, length in zip(voqs, quanta, lengths):
        scheduler.quantum[voq & 0x7F] = quantum
        scheduler.credit(voq, True)
        scheduler.notify(voq, length)
    for _ in range(commands):
        voq, length = scheduler.next_command()
        sent[voq] += length
        scheduler.head_return(voq, length, False)
    return sent


def command_trace(voqs, quanta, lengths, commands, refilled=()):
    """Command order of one class of credited VOQs; VOQs in refilled hold one
    packet and are notified again right after each empty head return."""
    scheduler = Scheduler()
    for voq, quantum, length in zip(voqs, quanta, lengths):
        scheduler.quantum[voq & 0x7F] = quantum
        scheduler.credit(voq, True)
        scheduler.notify(voq, length)
    order = []
    for _ in range(commands):
        voq, length = scheduler.next_command()
        order.append((voq, length))
        if voq in refilled:
            scheduler.head_return(voq, 0, True)
            scheduler.notify(voq, length)
        else:
            scheduler.head_return(voq, length, False)
    return order


# COMMAND LINE

def number_list(text):
    return [int(item, 0) for item in text.split(",") if item]


def main(argv):
    parser = argparse.ArgumentParser(prog="voq_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    shares = commands.add_parser("drr", help="byte shares of deep VOQs in one class")
    shares.add_argument("--voqs", type=number_list, required=True)
    shares.add_argument("--quanta", type=number_list, required=True)
    shares.add_argument("--lengths", type=number_list, required=True)
    shares.add_argument("--commands", type=int, default=400)

    fold = commands.add_parser("deficit", help="deficit trajectory of one VOQ")
    fold.add_argument("--quantum", type=int, required=True)
    fold.add_argument("--lengths", type=number_list, required=True)

    word = commands.add_parser("decode", help="decode a 32-bit word")
    word.add_argument("stream", choices=["notify", "head", "credit", "command"])
    word.add_argument("value", type=lambda text: int(text, 16))

    args = parser.parse_args(argv)
    if args.command == "drr":
        sent = drr_shares(args.voqs, args.quanta, args.lengths, args.commands)
        total = sum(sent.values())
        for voq in args.voqs:
            print("voq %4d quantum %4d bytes %8d share %.4f" % (
                voq, args.quanta[args.voqs.index(voq)], sent[voq], sent[voq] / total))
    elif args.command == "deficit":
        for length, visits, deficit in trajectory(args.quantum, args.lengths):
            print("length %5d visits %5d deficit %6d" % (length, visits, deficit))
    else:
        print(decode(args.value, args.stream))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
