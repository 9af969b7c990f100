#!/usr/bin/env python3
import argparse
import sys

VOQS = 1024
DESTINATIONS = 128
CLASSES = 8
QUANTUM_RESET = 1024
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

def visit(deficit, fresh, quantum, length):
    """One visit: returns (sends, new deficit)."""
    total = saturate((0 if fresh else deficit) + quantum)
    if total > 0:
        return True, saturate(total - length)
    return False, total


def deficit_after(quantum, lengths, deficit=0, fresh=True):
    """Deficit and visit count after a VOQ has sent every length in order."""
    visits = 0
    for length in lengths:
        while True:
            visits += 1
            sends, deficit = visit(deficit, fresh, quantum, length)
            fresh = False
            if sends:
                break
    return deficit, visits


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
        self.backlogged = [False] * VOQS
        self.head_valid = [False] * VOQS
        self.head_length = [0] * VOQS
        self.pointer = [0] * CLASSES
        self.visits = [0] * VOQS

    def fabric_reset(self):
        self.credited = [False] * VOQS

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

    def eligible(self, voq):
        return self.backlogged[voq] and self.credited[voq] and not self.outstanding[voq] and self.head_valid[voq]

    def summary(self, word):
        return any(self.backlogged[v] and self.credited[v] for v in range(word * 32, word * 32 + 32))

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
            effective = 0 if self.fresh[index] else self.deficit[index] & 0xFFFF
            value = effective | (self.fresh[index] << 16) | (self.outstanding[index] << 17)
            return response_word(False, tag, table, value)
        if table == TABLE_HEAD:
            return response_word(False, tag, table, self.head_length[index] | (self.head_valid[index] << 14))
        value = int(self.backlogged[index]) | (int(self.credited[index]) << 1) | (int(self.summary(leaf_word(index))) << 2)
        return response_word(False, tag, table, value)

    # VISITS AND COMMANDS

    def visit(self, voq):
        destination = voq & 0x7F
        self.visits[voq] += 1
        sends, self.deficit[voq] = visit(self.deficit[voq], self.fresh[voq], self.quantum[destination],
                                         self.head_length[voq])
        self.fresh[voq] = False
        if sends:
            self.outstanding[voq] = True
        return sends

    def top_class(self):
        for class_index in range(CLASSES - 1, -1, -1):
            if any(self.eligible(voq_number(class_index, d)) for d in range(DESTINATIONS)):
                return class_index
        return None

    def next_command(self):
        """Visits in round-robin order within the top class until one sends."""
        class_index = self.top_class()
        if class_index is None:
            return None
        while True:
            for step in range(DESTINATIONS):
                destination = (self.pointer[class_index] + step) % DESTINATIONS
                voq = voq_number(class_index, destination)
                if self.eligible(voq):
                    self.pointer[class_index] = (destination + 1) % DESTINATIONS
                    if self.visit(voq):
                        return voq, self.head_length[voq]
                    break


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
        deficit, fresh = 0, True
        for length in args.lengths:
            deficit, visits = deficit_after(args.quantum, [length], deficit, fresh)
            fresh = False
            print("length %5d visits %5d deficit %6d" % (length, visits, deficit))
    else:
        print(decode(args.value, args.stream))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
