#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dnm_model.py
# Millau-DNM reference model and table loader
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

BANKS           = 4
SRAMS_PER_BANK  = 8
SRAM_ROWS       = 256
ACTIONS         = 4096
MAX_LABELS      = 8
MAX_LABEL_LEN   = 63
MAX_NAME_LEN    = 128
NODE_BITS       = 14
RULE_BITS       = 12
STORED_TAG_BITS = 28

MASK17 = (1 << 17) - 1
MASK20 = (1 << 20) - 1

FEISTEL_KEYS = (0x0B5A3, 0x1C6E9, 0x0793D)


def bucket_bits(entries):
    if entries == 8:
        return 8
    if entries == 4:
        return 9
    raise ValueError(f"BUCKET_ENTRIES must be 4 or 8, not {entries}")


# ----------------------------------------------------------------------------
# Case fold and label hash
# ----------------------------------------------------------------------------

def fold(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 32
    return byte


def rotl(value, amount, width):
    mask = (1 << width) - 1
    amount %= width
    if amount == 0:
        return value & mask
    return ((value << amount) | (value >> (width - amount))) & mask


def expand_byte(byte):
    return ((byte & 0xF) << 16) | ((byte ^ 0x3C) << 8) | byte


def label_hash(label):
    if isinstance(label, str):
        label = label.encode("ascii")
    length = len(label)
    if not 1 <= length <= MAX_LABEL_LEN:
        raise ValueError(f"label length {length} outside 1..{MAX_LABEL_LEN}")
    value = 0
    for index, byte in enumerate(label):
        value ^= rotl(expand_byte(fold(byte)), (7 * index) % 20, 20)
    length_bits = length & 0x3F
    return value ^ ((length_bits << 14) | length_bits)


# ----------------------------------------------------------------------------
# Name split and name errors
# ----------------------------------------------------------------------------

@dataclass
class Name:
    tag: int = 0
    error: bool = False
    trunc: bool = False
    labels: list = field(default_factory=list)
    hashes: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.labels)


def split_name(text, tag=0, overlong=False):
    """Split a name's bytes into kept labels, top-level domain first."""
    if isinstance(text, str):
        text = text.encode("ascii")
    name = Name(tag=tag)

    if overlong or len(text) > MAX_NAME_LEN:
        name.error = True
        return name

    body = text[:-1] if text.endswith(b".") else text
    if len(body) == 0:
        name.error = True
        return name

    parts = body.split(b".")
    if any(len(part) == 0 or len(part) > MAX_LABEL_LEN for part in parts):
        name.error = True
        return name

    parts.reverse()
    name.trunc = len(parts) > MAX_LABELS
    name.labels = parts[:MAX_LABELS]
    name.hashes = [label_hash(part) for part in name.labels]
    return name


# ----------------------------------------------------------------------------
# Name stream
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    first: bool
    last: bool
    data: bytes
    tag: int = 0


def beats_of(text, tag):
    """Cut a name into 16-byte beats as the header parser sends them."""
    if isinstance(text, str):
        text = text.encode("ascii")
    chunks = [text[start:start + 16] for start in range(0, len(text), 16)] or [b""]
    beats = []
    for index, chunk in enumerate(chunks):
        beats.append(Beat(first=index == 0, last=index == len(chunks) - 1,
                          data=chunk, tag=tag))
    return beats


class NameStream:
    """Front end's view of the name port, beat by beat."""

    def __init__(self):
        self.open = False
        self.text = b""
        self.tag = 0
        self.beats = 0

    def reset(self):
        self.open = False
        self.text = b""
        self.beats = 0

    def accept(self, beat):
        finished = []
        if beat.first:
            if self.open:
                finished.append(split_name(b"", tag=self.tag, overlong=True))
            self.open = True
            self.text = b""
            self.tag = beat.tag
            self.beats = 0
        elif not self.open:
            return finished

        self.beats += 1
        data = beat.data if beat.last else beat.data[:16].ljust(16, b"\0")
        self.text += data
        if beat.last:
            finished.append(split_name(self.text, tag=self.tag,
                                       overlong=self.beats > MAX_NAME_LEN // 16))
            self.reset()
        return finished


# ----------------------------------------------------------------------------
# Step hash
# ----------------------------------------------------------------------------

def round_keys(seed):
    return [(seed & 0xFFFF) ^ key for key in FEISTEL_KEYS]


def feistel_f(value, key):
    return (rotl(value, 1, 17) & rotl(value, 8, 17)) ^ rotl(value, 2, 17) ^ key


def step_hash(parent, lhash, seed=0):
    x = ((parent & ((1 << NODE_BITS) - 1)) << 20) | (lhash & MASK20)
    left = x >> 17
    right = x & MASK17
    for key in round_keys(seed):
        left, right = right, left ^ feistel_f(right, key)
    return (left << 17) | right


def step_unhash(value, seed=0):
    left = (value >> 17) & MASK17
    right = value & MASK17
    for key in reversed(round_keys(seed)):
        left, right = right ^ feistel_f(left, key), left
    x = (left << 17) | right
    return x >> 20, x & MASK20


@dataclass
class Step:
    bank: int
    bucket0: int
    bucket1: int
    tag: int
    key0: int
    key1: int


def fold_tag(tag, bits):
    mask = (1 << bits) - 1
    value = 0
    while tag:
        value ^= tag & mask
        tag >>= bits
    return value


def step_fields(parent, lhash, seed, entries):
    bits = bucket_bits(entries)
    value = step_hash(parent, lhash, seed)
    bank = value & 3
    bucket0 = (value >> 2) & ((1 << bits) - 1)
    tag = value >> (2 + bits)
    bucket1 = bucket0 ^ fold_tag(tag, bits)
    key0 = (tag << bits) | bucket0
    key1 = (tag << bits) | bucket1
    return Step(bank, bucket0, bucket1, tag, key0, key1)


# ----------------------------------------------------------------------------
# SEC-DED
# ----------------------------------------------------------------------------

class SecDed:
    """Hamming code with an overall parity bit on top."""

    def __init__(self, data_bits, last_position):
        self.positions = [p for p in range(3, last_position + 1) if p & (p - 1)]
        if len(self.positions) != data_bits:
            raise ValueError("data width does not match the code's positions")
        self.data_bits = data_bits
        self.word_bits = data_bits + 7
        self.parity_bit = data_bits + 6
        self.index_of = {position: index for index, position in enumerate(self.positions)}

    def check_bits(self, data):
        check = 0
        for index, position in enumerate(self.positions):
            if (data >> index) & 1:
                check ^= position
        return check

    def encode(self, data):
        data &= (1 << self.data_bits) - 1
        word = data | (self.check_bits(data) << self.data_bits)
        parity = bin(word).count("1") & 1
        return word | (parity << self.parity_bit)

    def decode(self, word):
        """Return (corrected word, status) with status ok, corrected or uncorrectable."""
        data = word & ((1 << self.data_bits) - 1)
        stored = (word >> self.data_bits) & 0x3F
        syndrome = stored ^ self.check_bits(data)
        parity = bin(word).count("1") & 1

        if syndrome == 0 and parity == 0:
            return word, "ok"
        if parity == 0:
            return word, "uncorrectable"
        if syndrome == 0:
            return word ^ (1 << self.parity_bit), "corrected"
        if syndrome & (syndrome - 1) == 0:
            return word ^ (1 << (self.data_bits + syndrome.bit_length() - 1)), "corrected"
        if syndrome in self.index_of:
            return word ^ (1 << self.index_of[syndrome]), "corrected"
        return word, "uncorrectable"


EDGE_CODE = SecDed(57, 63)
ACTION_CODE = SecDed(32, 38)


# ----------------------------------------------------------------------------
# Edge format
# ----------------------------------------------------------------------------

@dataclass
class Edge:
    valid: bool = False
    tag: int = 0
    child: int = 0
    rule: int = 0
    rule_valid: bool = False
    wildcard: bool = False

    def pack(self):
        return (int(self.valid)
                | (self.tag & ((1 << STORED_TAG_BITS) - 1)) << 1
                | (self.child & ((1 << NODE_BITS) - 1)) << 29
                | (self.rule & ((1 << RULE_BITS) - 1)) << 43
                | int(self.rule_valid) << 55
                | int(self.wildcard) << 56)

    @classmethod
    def unpack(cls, data):
        return cls(valid=bool(data & 1),
                   tag=(data >> 1) & ((1 << STORED_TAG_BITS) - 1),
                   child=(data >> 29) & ((1 << NODE_BITS) - 1),
                   rule=(data >> 43) & ((1 << RULE_BITS) - 1),
                   rule_valid=bool((data >> 55) & 1),
                   wildcard=bool((data >> 56) & 1))


# ----------------------------------------------------------------------------
# Partition memory image
# ----------------------------------------------------------------------------

def entry_place(channel, bucket, entry, entries):
    """SRAM index, row and half of one bucket entry."""
    if entries == 8:
        return 4 * channel + entry // 2, bucket, entry % 2
    base = 4 * channel + 2 * (bucket & 1)
    return base + entry // 2, bucket >> 1, entry % 2


class BankImage:
    """Eight 256x128 SRAMs of one partition, rows held as integers."""

    def __init__(self):
        self.srams = [[0] * SRAM_ROWS for _ in range(SRAMS_PER_BANK)]

    def read_word(self, sram, row, half):
        return (self.srams[sram][row] >> (64 * half)) & ((1 << 64) - 1)

    def write_word(self, sram, row, half, word):
        mask = ((1 << 64) - 1) << (64 * half)
        self.srams[sram][row] = (self.srams[sram][row] & ~mask) | (word << (64 * half))

    def bucket_words(self, channel, bucket, entries):
        return [self.read_word(*entry_place(channel, bucket, entry, entries))
                for entry in range(entries)]


@dataclass
class ChannelResult:
    hit: bool = False
    edge: Edge = None
    corrected: bool = False
    uncorrectable: bool = False


def lookup_channel(image, channel, key, entries):
    """One channel's lookup of a 36-bit key, as the partition answers it."""
    bits = bucket_bits(entries)
    bucket = key & ((1 << bits) - 1)
    tag = key >> bits
    result = ChannelResult()
    for word in image.bucket_words(channel, bucket, entries):
        fixed, status = EDGE_CODE.decode(word)
        if status == "corrected":
            result.corrected = True
        if status == "uncorrectable":
            result.uncorrectable = True
            continue
        edge = Edge.unpack(fixed & ((1 << 57) - 1))
        if not result.hit and edge.valid and edge.tag == tag:
            result.hit = True
            result.edge = edge
    return result


# ----------------------------------------------------------------------------
# Rule table and loader
# ----------------------------------------------------------------------------

@dataclass
class Rule:
    domain: str
    index: int
    action: int

    @property
    def wildcard(self):
        return self.domain.startswith("*.")

    @property
    def base(self):
        return self.domain[2:] if self.wildcard else self.domain


@dataclass
class LoadReport:
    entries: int
    edges: int
    placed: int
    unplaced: int
    fill_max: int
    capacity: int
    fill_histogram: dict

    @property
    def load(self):
        return self.placed / self.capacity


class Table:
    """Trie of rules, placed into the four partitions' edge memories."""

    def __init__(self, entries=8, seed=0):
        self.entries = entries
        self.seed = seed
        self.children = {}
        self.edge_rule = {}
        self.next_node = 1
        self.banks = [BankImage() for _ in range(BANKS)]
        self.fill = {}
        self.actions = [ACTION_CODE.encode(0)] * ACTIONS
        self.unplaced = []
        self.conflicts = []

    def node_for(self, parent, lhash):
        key = (parent, lhash)
        if key not in self.children:
            if self.next_node >= 1 << NODE_BITS:
                raise ValueError("node ids exhausted")
            self.children[key] = self.next_node
            self.next_node += 1
        return self.children[key]

    def add_rule(self, rule):
        name = split_name(rule.base)
        if name.error or name.trunc:
            raise ValueError(f"rule domain {rule.domain!r} is not a valid name")
        node = 0
        edge_key = None
        for lhash in name.hashes:
            edge_key = (node, lhash)
            node = self.node_for(node, lhash)
        if edge_key in self.edge_rule:
            self.conflicts.append(rule)
            return False
        self.edge_rule[edge_key] = (rule.index, rule.wildcard)
        self.actions[rule.index] = ACTION_CODE.encode(rule.action)
        return True

    def place(self):
        """Put every edge in the less full of its two buckets, channel 0 on a tie."""
        for (parent, lhash), child in self.children.items():
            step = step_fields(parent, lhash, self.seed, self.entries)
            rule, wildcard = self.edge_rule.get((parent, lhash), (0, False))
            edge = Edge(valid=True, tag=step.tag, child=child, rule=rule,
                        rule_valid=(parent, lhash) in self.edge_rule, wildcard=wildcard)
            fill0 = self.fill.get((step.bank, 0, step.bucket0), 0)
            fill1 = self.fill.get((step.bank, 1, step.bucket1), 0)
            channel, bucket, used = (0, step.bucket0, fill0) if fill0 <= fill1 else (1, step.bucket1, fill1)
            if used >= self.entries:
                self.unplaced.append((parent, lhash))
                continue
            self.banks[step.bank].write_word(*entry_place(channel, bucket, used, self.entries),
                                             EDGE_CODE.encode(edge.pack()))
            self.fill[(step.bank, channel, bucket)] = used + 1

    def report(self):
        histogram = {}
        for count in self.fill.values():
            histogram[count] = histogram.get(count, 0) + 1
        capacity = BANKS * SRAMS_PER_BANK * SRAM_ROWS * 2
        placed = len(self.children) - len(self.unplaced)
        return LoadReport(self.entries, len(self.children), placed, len(self.unplaced),
                          max(self.fill.values(), default=0), capacity, histogram)

    def row_writes(self):
        """Rows that software writes after a clear: (bank, channel, sram, row, value)."""
        for bank, image in enumerate(self.banks):
            for sram, rows in enumerate(image.srams):
                for row, value in enumerate(rows):
                    if value:
                        yield bank, sram // 4, sram % 4, row, value


def build_table(rules, entries=8, seed=0):
    table = Table(entries, seed)
    for rule in rules:
        table.add_rule(rule)
    table.place()
    return table


# ----------------------------------------------------------------------------
# Walk and result word
# ----------------------------------------------------------------------------

@dataclass
class Result:
    tag: int = 0
    action: int = 0
    rule: int = 0
    matched: bool = False
    wildcard: bool = False
    error: bool = False
    name_error: bool = False
    steps: int = 0

    def word(self):
        return ((self.tag & 0xFFFFFFFF)
                | (self.action & 0xFFFFFFFF) << 32
                | (self.rule & 0xFFF) << 64
                | int(self.matched) << 76
                | int(self.wildcard) << 77
                | int(self.error) << 78
                | int(self.name_error) << 79)


def walk(table, name):
    """Longest exact or wildcard match of one split name."""
    result = Result(tag=name.tag)
    if name.error:
        result.name_error = True
        return result

    node = 0
    best = None
    for depth, lhash in enumerate(name.hashes):
        step = step_fields(node, lhash, table.seed, table.entries)
        image = table.banks[step.bank]
        answers = [lookup_channel(image, 0, step.key0, table.entries),
                   lookup_channel(image, 1, step.key1, table.entries)]
        result.steps += 1
        hits = [answer for answer in answers if answer.hit]
        if not hits:
            if any(answer.uncorrectable for answer in answers):
                result.error = True
            break
        edge = hits[0].edge
        last = depth == name.count - 1 and not name.trunc
        if edge.rule_valid and (edge.wildcard or last):
            best = (edge.rule, edge.wildcard)
        node = edge.child

    if best is not None:
        result.matched = True
        result.rule, result.wildcard = best
        fixed, status = ACTION_CODE.decode(table.actions[result.rule])
        if status == "uncorrectable":
            result.error = True
        else:
            result.action = fixed & 0xFFFFFFFF
    return result


def match(table, text, tag=0):
    return walk(table, split_name(text, tag=tag))


# ----------------------------------------------------------------------------
# Load test rules
# ----------------------------------------------------------------------------

LOAD_SEED = 4096
LOAD_RULES = 4096
LABEL_ALPHABET = "abcdefghijklmnopqrstuvwxyz0123456789-"


def random_label(generator):
    length = generator.randint(1, 12)
    return "".join(generator.choice(LABEL_ALPHABET) for _ in range(length))


def load_test_rules(count=LOAD_RULES, seed=LOAD_SEED):
    """Deterministic rules: 1 to 4 labels, about 40% wildcard, shared top labels."""
    generator = random.Random(seed)
    top_labels = [random_label(generator) for _ in range(48)]
    seen = set()
    rules = []
    while len(rules) < count:
        depth = generator.randint(1, 4)
        labels = [random_label(generator) for _ in range(depth - 1)]
        if depth == 1 or generator.random() < 0.3:
            labels.append(random_label(generator))
        else:
            labels.append(generator.choice(top_labels))
        domain = ".".join(labels)
        if domain in seen:
            continue
        seen.add(domain)
        if generator.random() < 0.4:
            domain = "*." + domain
        rules.append(Rule(domain, len(rules), generator.getrandbits(32)))
    return rules


def distinct_edges(rules):
    edges = set()
    for rule in rules:
        node = ()
        for label in reversed(rule.base.lower().split(".")):
            node = node + (label,)
            edges.add(node)
    return len(edges)


def run_loadtest(_args):
    rules = load_test_rules()
    edges = distinct_edges(rules)
    wildcards = sum(rule.wildcard for rule in rules)
    print(f"rules {len(rules)}  wildcard {wildcards}  distinct edges {edges}  random seed {LOAD_SEED}")
    failed = edges <= 8000

    for entries in (8, 4):
        table = build_table(rules, entries=entries, seed=0)
        report = table.report()
        histogram = "  ".join(f"{fill}:{report.fill_histogram[fill]}"
                              for fill in sorted(report.fill_histogram))
        print(f"BUCKET_ENTRIES {entries}: edges {report.edges}  placed {report.placed}  "
              f"not placed {report.unplaced}  highest fill {report.fill_max}/{entries}  "
              f"load {100 * report.load:.1f}%  rule conflicts {len(table.conflicts)}")
        print(f"  buckets by fill {histogram}")
        if report.unplaced or table.conflicts or report.edges != edges:
            failed = True

        misses = 0
        for rule in rules:
            found = match(table, rule.base, tag=rule.index)
            if not (found.matched and found.rule == rule.index and found.action == rule.action):
                misses += 1
        rows = sum(1 for _ in table.row_writes())
        print(f"  rules matched back {len(rules) - misses}/{len(rules)}  rows to write {rows}")
        if misses:
            failed = True

    for entries in (8, 4):
        full = 0
        for seed in range(16):
            table = build_table(rules, entries=entries, seed=seed)
            full += table.report().unplaced == 0
        print(f"BUCKET_ENTRIES {entries}: hash seeds 0..15 that place every edge {full}/16")

    print("LOADTEST FAIL" if failed else "LOADTEST PASS")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------

def check_secded(code, generator, words):
    width = code.word_bits
    for _ in range(words):
        data = generator.getrandbits(code.data_bits)
        word = code.encode(data)
        fixed, status = code.decode(word)
        if status != "ok" or fixed != word:
            return f"clean word {word:x} decoded as {status}"
        for bit in range(width):
            fixed, status = code.decode(word ^ (1 << bit))
            if status != "corrected" or fixed != word:
                return f"single error at bit {bit} of {word:x}: {status}"
        first, second = generator.sample(range(width), 2)
        fixed, status = code.decode(word ^ (1 << first) ^ (1 << second))
        if status != "uncorrectable":
            return f"double error at bits {first},{second} of {word:x}: {status}"
    if code.decode(0) != (0, "ok"):
        return "zero word is not a codeword"
    return None


def check_step_hash(generator, samples):
    for seed in (0, 0xFFFF, generator.getrandbits(16)):
        images = set()
        for _ in range(samples):
            parent = generator.getrandbits(NODE_BITS)
            lhash = generator.getrandbits(20)
            value = step_hash(parent, lhash, seed)
            if value >> 34:
                return f"hash {value:x} wider than 34 bits"
            if step_unhash(value, seed) != (parent, lhash):
                return f"inverse fails for parent {parent:x} label {lhash:x} seed {seed:x}"
            images.add((value, (parent << 20) | lhash))
        if len({value for value, _ in images}) != len({source for _, source in images}):
            return f"two inputs share one hash at seed {seed:x}"
        for entries in (8, 4):
            step = step_fields(parent, lhash, seed, entries)
            bits = bucket_bits(entries)
            value = step_hash(parent, lhash, seed)
            rebuilt = (step.tag << (2 + bits)) | (step.bucket0 << 2) | step.bank
            if rebuilt != value:
                return f"fields do not rebuild the hash at BUCKET_ENTRIES {entries}"
            if step.bucket1 ^ fold_tag(step.tag, bits) != step.bucket0:
                return f"bucket1 does not return bucket0 at BUCKET_ENTRIES {entries}"
    return None


def check_names():
    cases = [
        ("", True, 0, False),
        (".", True, 0, False),
        ("com.", False, 1, False),
        (".com", True, 0, False),
        ("a..com", True, 0, False),
        ("x" * 63 + ".com", False, 2, False),
        ("x" * 64 + ".com", True, 0, False),
        ("a.b.c.d.e.f.g.h", False, 8, False),
        ("z.a.b.c.d.e.f.g.h", False, 8, True),
        ("x" * 63 + "." + "y" * 60 + ".com", False, 3, False),
        ("x" * 63 + "." + "y" * 61 + ".com", True, 0, False),
    ]
    for text, error, count, trunc in cases:
        name = split_name(text)
        if (name.error, name.count, name.trunc) != (error, count, trunc):
            return f"name {text[:20]!r}: error {name.error} count {name.count} trunc {name.trunc}"
    if split_name("z.a.b.c.d.e.f.g.h").labels[0] != b"h":
        return "label 0 is not the top-level domain"
    if label_hash("WWW") != label_hash("www"):
        return "case fold does not reach the label hash"

    stream = NameStream()
    names = []
    for beat in beats_of("a" * 20 + ".example", 7)[:1] + beats_of("abc.org", 9):
        names += stream.accept(beat)
    if [(n.tag, n.error) for n in names] != [(7, True), (9, False)]:
        return "a first beat inside an open name does not end it with a name error"
    return None


def check_walks():
    rules = [Rule("*.com", 1, 0x1111_0001), Rule("example.com", 2, 0x2222_0002),
             Rule("*.b.example.com", 3, 0x3333_0003), Rule("c.b.example.com", 4, 0x4444_0004),
             Rule("a.b.c.d.e.f.g.h", 5, 0x5555_0005)]
    cases = [
        ("WWW.Example.COM", (1, True)),
        ("example.com", (2, False)),
        ("example.com.", (2, False)),
        ("com", (1, True)),
        ("c.b.example.com", (4, False)),
        ("x.c.b.example.com", (3, True)),
        ("b.example.com", (3, True)),
        ("org", None),
        ("a.b.c.d.e.f.g.h", (5, False)),
        ("z.a.b.c.d.e.f.g.h", None),
    ]
    for entries in (8, 4):
        table = build_table(rules, entries=entries, seed=0x5A5A)
        for text, expected in cases:
            result = match(table, text, tag=0xC0FFEE)
            got = (result.rule, result.wildcard) if result.matched else None
            if got != expected or result.error or result.name_error:
                return f"BUCKET_ENTRIES {entries}: {text} gave {got}, expected {expected}"
            if result.matched and result.action != rules[result.rule - 1].action:
                return f"BUCKET_ENTRIES {entries}: {text} returned the wrong action"

        name_error = match(table, "a..com", tag=0x1234)
        if name_error.word() != (1 << 79) | 0x1234:
            return "name error result word"

        step = step_fields(0, label_hash("com"), table.seed, entries)
        image = table.banks[step.bank]
        for channel, bucket in ((0, step.bucket0), (1, step.bucket1)):
            for entry in range(entries):
                sram, row, half = entry_place(channel, bucket, entry, entries)
                word = image.read_word(sram, row, half)
                if word and Edge.unpack(word & ((1 << 57) - 1)).tag == step.tag:
                    image.write_word(sram, row, half, word ^ (1 << 30))
                    if match(table, "example.com").rule != 2:
                        return "single error in an edge is not corrected in the walk"
                    image.write_word(sram, row, half, word ^ 0b11 << 30)
                    result = match(table, "example.com")
                    if not result.error or result.matched:
                        return "double error in a needed edge does not end the walk with an error"
                    image.write_word(sram, row, half, word)
    return None


def run_selftest(_args):
    generator = random.Random(57)
    checks = [
        ("SEC-DED (64,57)", lambda: check_secded(EDGE_CODE, generator, 3000)),
        ("SEC-DED (39,32)", lambda: check_secded(ACTION_CODE, generator, 3000)),
        ("step hash bijection and inverse", lambda: check_step_hash(generator, 100000)),
        ("name split and name errors", check_names),
        ("walk, longest match, DR-01", check_walks),
    ]
    failed = 0
    for title, check in checks:
        problem = check()
        print(f"{'FAIL' if problem else 'PASS'}  {title}" + (f": {problem}" if problem else ""))
        failed += bool(problem)
    print("SELFTEST FAIL" if failed else "SELFTEST PASS")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Known answers
# ----------------------------------------------------------------------------

VECTOR_LABELS = ["com", "COM", "example", "Example", "www", "a", "z", "0", "-",
                 "xn--bcher-kva", "abcdefghijklmnopqrstuvwxyz", "x" * 63]

VECTOR_STEPS = [(0x0000, "com", 0x0000), (0x0000, "org", 0x0000),
                (0x0001, "example", 0x0000), (0x3FFF, None, 0xFFFF),
                (0x1234, "www", 0xBEEF), (0x0ABC, "mail", 0x0001),
                (0x2000, None, 0x8000), (0x0000, "net", 0x5A5A)]

VECTOR_EDGE_DATA = [0x0, 0x1, 0x1FFFFFFFFFFFFFF, 0x0AAAAAAAAAAAAAA, 0x1555555555555555 & ((1 << 57) - 1),
                    Edge(True, 0xABCDEF1, 0x2345, 0x678, True, True).pack(),
                    Edge(True, 0x0000123, 0x0001, 0x000, False, False).pack()]

VECTOR_ACTION_DATA = [0x00000000, 0x00000001, 0xFFFFFFFF, 0xDEADBEEF, 0x12345678, 0x80000000]


def vector_lines():
    lines = []
    for label in VECTOR_LABELS:
        lines.append(f"label {label} {label_hash(label):05x}")

    for parent, label, seed in VECTOR_STEPS:
        lhash = label_hash(label) if label else 0xFFFFF
        value = step_hash(parent, lhash, seed)
        for entries in (8, 4):
            step = step_fields(parent, lhash, seed, entries)
            lines.append(f"step {entries} {parent:04x} {lhash:05x} {seed:04x} {value:09x} "
                         f"{step.bank:x} {step.bucket0:03x} {step.bucket1:03x} {step.tag:06x} "
                         f"{step.key0:09x} {step.key1:09x}")

    for data in VECTOR_EDGE_DATA:
        lines.append(f"edge {data:015x} {EDGE_CODE.encode(data):016x}")
    for data in VECTOR_ACTION_DATA:
        lines.append(f"action {data:08x} {ACTION_CODE.encode(data):010x}")
    return lines


VECTOR_HEADER = """\
# ----------------------------------------------------------------------------
# known_answers.txt
# Label hash, step hash and SEC-DED known answers
# ----------------------------------------------------------------------------
# Generated by the reference model: python3 model/dnm_model.py vectors
# Do not edit by hand. All numbers are hexadecimal without a prefix.
#
# label  TEXT HASH20                     (TEXT is case folded before hashing)
# step   ENTRIES PARENT LABEL_HASH SEED H34 BANK BUCKET0 BUCKET1 TAG KEY0 KEY1
#        (ENTRIES is BUCKET_ENTRIES in decimal, 8 or 4; KEYc is the channel c key)
# edge   DATA57 WORD64                   (edge SEC-DED, check bits in [62:57], parity in [63])
# action DATA32 WORD39                   (action SEC-DED, check bits in [37:32], parity in [38])
"""


def run_vectors(args):
    path = args.output
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", encoding="ascii") as handle:
        handle.write(VECTOR_HEADER)
        for line in vector_lines():
            handle.write(line + "\n")
    print(f"wrote {path}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Millau-DNM reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("loadtest").set_defaults(run=run_loadtest)
    commands.add_parser("selftest").set_defaults(run=run_selftest)
    vectors = commands.add_parser("vectors")
    vectors.add_argument("--output", default=os.path.join(root, "tests", "cases", "known_answers.txt"))
    vectors.set_defaults(run=run_vectors)
    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
