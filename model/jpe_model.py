#!/usr/bin/env python3
# Dottyback-JPE reference model

import argparse
import sys
from dataclasses import dataclass, field

BEAT_BYTES = 32
DOC_BYTES_MAX = 8192
KEY_BYTES_MAX = 22
NUMBER_TEXT_MAX = 22
STRING_BYTES_MAX = 8
DECIMAL_SCALE_MAX = 18
NUM_COLUMNS = 8
PROG_WORDS = 64
MAX_PATHS = 8
ENTRY_BYTES = 8

INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1
MASK64 = (1 << 64) - 1

# step kinds
END = 0
DESCEND = 1
LEAF = 2
RESERVED = 3

# cast types
INT64 = 0
DECIMAL64 = 1
BOOL = 2
STRING = 3

# scalar tags
TAG_NULL = 0x01
TAG_FALSE = 0x02
TAG_TRUE = 0x03
TAG_NUMBER = 0x04
TAG_STRING = 0x05
TAG_EMPTY_OBJECT = 0x06


# Entries

@dataclass
class Entry:
    prefix: bytes
    length: int
    value: int
    key_offset: int
    is_object: bool


def pack_entry(prefix, length, value, key_offset, is_object):
    word = (length & 0x1F)
    word |= (value & 0x1FFF) << 5
    word |= (key_offset & 0x1FFF) << 18
    word |= int(bool(is_object)) << 31
    return bytes(prefix[:4]).ljust(4, b"\0") + word.to_bytes(4, "little")


def read_entry(doc, offset):
    word = int.from_bytes(doc[offset + 4:offset + 8], "little")
    return Entry(
        prefix=bytes(doc[offset:offset + 4]),
        length=word & 0x1F,
        value=(word >> 5) & 0x1FFF,
        key_offset=(word >> 18) & 0x1FFF,
        is_object=bool(word >> 31),
    )


def key_order(key):
    return (key[:4].ljust(4, b"\0"), len(key), key[4:])


# Program

@dataclass
class Step:
    key: bytes = b""
    kind: int = END
    column: int = 0
    cast: int = INT64
    scale: int = 0
    length: int = -1

    def __post_init__(self):
        if self.length < 0:
            self.length = len(self.key)


def encode_step(step):
    raw = bytearray(32)
    raw[0:len(step.key)] = step.key
    raw[22] = step.length & 0x1F
    raw[23] = step.kind & 0x3
    raw[24] = step.column & 0x7
    raw[25] = step.cast & 0x3
    raw[26] = step.scale & 0x1F
    return int.from_bytes(bytes(raw), "little")


def decode_step(word):
    raw = word.to_bytes(32, "little")
    length = raw[22] & 0x1F
    return Step(
        key=raw[0:KEY_BYTES_MAX],
        kind=raw[23] & 0x3,
        column=raw[24] & 0x7,
        cast=raw[25] & 0x3,
        scale=raw[26] & 0x1F,
        length=length,
    )


def to_bytes(key):
    return key.encode() if isinstance(key, str) else bytes(key)


def build_program(paths, extra_steps=()):
    # Each path lists its keys, then cast, column and an optional scale.
    steps = []
    for path in paths:
        keys = [to_bytes(item) for item in path if isinstance(item, (str, bytes))]
        numbers = [item for item in path if isinstance(item, int)]
        cast, column = numbers[0], numbers[1]
        scale = numbers[2] if len(numbers) > 2 else 0
        for key in keys[:-1]:
            steps.append(Step(key=key, kind=DESCEND))
        steps.append(Step(key=keys[-1], kind=LEAF, column=column, cast=cast, scale=scale))
    steps.extend(extra_steps)
    if len(steps) > PROG_WORDS:
        raise ValueError(f"program has {len(steps)} steps, at most {PROG_WORDS} fit")
    words = [encode_step(step) for step in steps]
    return words + [0] * (PROG_WORDS - len(words))


def program_paths(words):
    paths = []
    current = []
    for address, word in enumerate(words[:PROG_WORDS]):
        step = decode_step(word)
        if step.kind in (END, RESERVED):
            break
        current.append(step)
        if step.kind == LEAF:
            paths.append((address, current))
            current = []
            if len(paths) == MAX_PATHS:
                break
    return paths


# Walk

def find_entry(doc, node, step):
    size = len(doc)
    if not node.is_object:
        return None

    # check the table
    table = node.value
    if table % 8 != 0 or table + ENTRY_BYTES > size:
        return None
    first = read_entry(doc, table)
    span = first.key_offset - table
    if span < ENTRY_BYTES or span % ENTRY_BYTES != 0 or first.key_offset > size:
        return None

    # scan for the full key
    key = step.key[:step.length]
    prefix = key[:4].ljust(4, b"\0")
    for index in range(span // ENTRY_BYTES):
        entry = read_entry(doc, table + ENTRY_BYTES * index)
        if entry.prefix != prefix or entry.length != step.length:
            continue
        end = entry.key_offset + entry.length
        if end > size:
            continue
        if bytes(doc[entry.key_offset:end]) == key:
            return entry
    return None


def parse_number(text):
    negative = text[:1] == b"-"
    body = text[1:] if negative else text
    whole, dot, fraction = body.partition(b".")
    digits = b"0123456789"
    if not whole or any(byte not in digits for byte in whole):
        return None
    if dot and (not fraction or any(byte not in digits for byte in fraction)):
        return None
    sign = -1 if negative else 1
    return sign, whole, fraction, bool(dot)


def decimal_magnitude(whole, fraction, scale):
    # Round half away from zero to the scale, on the magnitude before the sign.
    kept = fraction[:scale].ljust(scale, b"0")
    magnitude = int(whole + kept)
    if len(fraction) > scale and fraction[scale] >= ord("5"):
        magnitude += 1
    return magnitude


def cast_scalar(doc, offset, cast, scale):
    size = len(doc)
    if offset + 1 > size:
        return None
    tag = doc[offset]

    if cast == BOOL:
        if tag == TAG_FALSE:
            return 0
        if tag == TAG_TRUE:
            return 1
        return None

    if offset + 2 > size:
        return None
    count = doc[offset + 1]
    text = bytes(doc[offset + 2:offset + 2 + count])

    if cast == STRING:
        if tag != TAG_STRING or count > STRING_BYTES_MAX or offset + 2 + count > size:
            return None
        return int.from_bytes(text, "little")

    if tag != TAG_NUMBER or count < 1 or count > NUMBER_TEXT_MAX or offset + 2 + count > size:
        return None
    number = parse_number(text)
    if number is None:
        return None
    sign, whole, fraction, has_dot = number

    if cast == INT64:
        if has_dot:
            return None
        value = sign * int(whole)
    else:
        if scale > DECIMAL_SCALE_MAX:
            return None
        value = sign * decimal_magnitude(whole, fraction, scale)

    if value < INT64_MIN or value > INT64_MAX:
        return None
    return value


def walk(doc, steps):
    if len(doc) < ENTRY_BYTES:
        return None
    node = read_entry(doc, 0)
    for step in steps:
        node = find_entry(doc, node, step)
        if node is None:
            return None
    if node.is_object:
        return None
    leaf = steps[-1]
    return cast_scalar(doc, node.value, leaf.cast, leaf.scale)


# Rows

@dataclass
class Row:
    values: list = field(default_factory=lambda: [0] * NUM_COLUMNS)
    nulls: list = field(default_factory=lambda: [True] * NUM_COLUMNS)

    def word(self):
        flags = sum(1 << column for column in range(NUM_COLUMNS) if self.nulls[column])
        data = 0
        for column in range(NUM_COLUMNS):
            if not self.nulls[column]:
                data |= (self.values[column] & MASK64) << (64 * column)
        return (flags << (64 * NUM_COLUMNS)) | data


def project(doc, paths):
    row = Row()
    marks = [-1] * NUM_COLUMNS

    # keep the highest LEAF address per column
    for address, steps in paths:
        column = steps[-1].column
        if address < marks[column]:
            continue
        marks[column] = address
        value = walk(doc, steps)
        row.nulls[column] = value is None
        row.values[column] = 0 if value is None else value & MASK64
    return row


# Stream

@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool

    def word(self):
        return (int(self.last) << 288) | ((self.keep & 0xFFFFFFFF) << 256) | int.from_bytes(self.data, "little")


@dataclass
class Document:
    data: bytes
    broken: bool


def keep_count(keep):
    # Return the byte count of a contiguous tkeep, or None.
    count = 0
    while count < BEAT_BYTES and keep >> count & 1:
        count += 1
    return count if keep >> count == 0 else None


def split_documents(beats):
    documents = []
    data = bytearray()
    broken = False
    partial = False
    for beat in beats:
        if beat.keep != 0:
            count = keep_count(beat.keep)
            if count is None or partial:
                broken = True
            if count is not None:
                data += beat.data[:count]
                partial = partial or count < BEAT_BYTES
        if beat.last:
            size = len(data)
            broken = broken or size == 0 or size > DOC_BYTES_MAX
            documents.append(Document(bytes(data[:DOC_BYTES_MAX]), broken))
            data = bytearray()
            broken = False
            partial = False
    return documents


def run(words, beats):
    paths = program_paths(words)
    rows = []
    for document in split_documents(beats):
        rows.append(Row() if document.broken else project(document.data, paths))
    return rows


def beats_of(doc, filler=None):
    # Cut a document into full beats and a partial last beat.
    beats = []
    for start in range(0, max(len(doc), 1), BEAT_BYTES):
        chunk = doc[start:start + BEAT_BYTES]
        pad = BEAT_BYTES - len(chunk)
        tail = filler(pad) if filler else bytes(pad)
        beats.append(Beat(bytes(chunk) + tail, (1 << len(chunk)) - 1, False))
    beats[-1].last = True
    return beats


# Encoder values

@dataclass(frozen=True)
class Number:
    text: bytes

    def __init__(self, text):
        object.__setattr__(self, "text", to_bytes(text))


@dataclass(frozen=True)
class Raw:
    data: bytes


@dataclass(frozen=True)
class Place:
    # Pad so that the value starts at offset, or at remainder modulo modulus.
    item: object
    modulus: int = 0
    remainder: int = 0
    offset: int = -1


class Encoder:
    def __init__(self, filler=None, allow_long_keys=False):
        self.filler = filler or (lambda count: bytes(count))
        self.allow_long_keys = allow_long_keys

    def encode(self, root, length=None):
        self.data = bytearray(ENTRY_BYTES)
        value, is_object = self.place(root)
        self.data[0:ENTRY_BYTES] = pack_entry(b"", 0, value, 0, is_object)
        if length is not None:
            if len(self.data) > length:
                raise ValueError(f"document needs {len(self.data)} bytes, over {length}")
            self.pad_to(length)
        return bytes(self.data)

    def pad_to(self, offset):
        if offset < len(self.data):
            raise ValueError(f"offset {offset} is already taken")
        self.data += self.filler(offset - len(self.data))

    def place(self, item):
        if isinstance(item, Place):
            if item.offset >= 0:
                self.pad_to(item.offset)
            elif item.modulus:
                self.pad_to(len(self.data) + (item.remainder - len(self.data)) % item.modulus)
            return self.place(item.item)
        if isinstance(item, dict) and item:
            return self.place_object(item), True
        offset = len(self.data)
        self.data += scalar_bytes(item)
        return offset, False

    def place_object(self, item):
        self.pad_to(len(self.data) + (-len(self.data)) % 8)
        table = len(self.data)

        # sort keys and check lengths
        keys = sorted((to_bytes(key) for key in item), key=key_order)
        originals = {to_bytes(key): key for key in item}
        if len(set(keys)) != len(keys):
            raise ValueError("duplicate key")
        for key in keys:
            limit = 31 if self.allow_long_keys else KEY_BYTES_MAX
            if not 1 <= len(key) <= limit:
                raise ValueError(f"key {key!r} has length {len(key)}")

        # reserve the table, then write key strings
        self.data += bytes(ENTRY_BYTES * len(keys))
        key_offsets = []
        for key in keys:
            key_offsets.append(len(self.data))
            self.data += key

        # place values and fill entries
        for index, key in enumerate(keys):
            value, is_object = self.place(item[originals[key]])
            entry = pack_entry(key, len(key), value, key_offsets[index], is_object)
            position = table + ENTRY_BYTES * index
            self.data[position:position + ENTRY_BYTES] = entry
        if len(self.data) > DOC_BYTES_MAX:
            raise ValueError("offsets beyond 13 bits")
        return table


def scalar_bytes(item):
    if isinstance(item, Raw):
        return item.data
    if item is None:
        return bytes([TAG_NULL])
    if item is False:
        return bytes([TAG_FALSE])
    if item is True:
        return bytes([TAG_TRUE])
    if isinstance(item, dict):
        return bytes([TAG_EMPTY_OBJECT])
    if isinstance(item, int):
        item = Number(str(item))
    if isinstance(item, Number):
        return bytes([TAG_NUMBER, len(item.text)]) + item.text
    text = to_bytes(item)
    if len(text) > 255:
        raise ValueError("string over 255 bytes")
    return bytes([TAG_STRING, len(text)]) + text


def encode(root, length=None, filler=None, allow_long_keys=False):
    return Encoder(filler, allow_long_keys).encode(root, length)


# Decoder

def decode_value(doc, offset, is_object):
    if is_object:
        first = read_entry(doc, offset)
        count = (first.key_offset - offset) // ENTRY_BYTES
        result = {}
        for index in range(count):
            entry = read_entry(doc, offset + ENTRY_BYTES * index)
            key = bytes(doc[entry.key_offset:entry.key_offset + entry.length])
            if entry.prefix != key[:4].ljust(4, b"\0"):
                raise ValueError(f"prefix of {key!r} does not match its key string")
            result[key] = decode_value(doc, entry.value, entry.is_object)
        return result
    tag = doc[offset]
    if tag == TAG_NULL:
        return None
    if tag == TAG_FALSE:
        return False
    if tag == TAG_TRUE:
        return True
    if tag == TAG_EMPTY_OBJECT:
        return {}
    if tag == TAG_NUMBER:
        return Number(bytes(doc[offset + 2:offset + 2 + doc[offset + 1]]))
    if tag == TAG_STRING:
        return bytes(doc[offset + 2:offset + 2 + doc[offset + 1]])
    return Raw(bytes([tag]))


def decode(doc):
    root = read_entry(doc, 0)
    return decode_value(doc, root.value, root.is_object)


def normalize(item):
    # Reduce an encoder input to what decode returns.
    if isinstance(item, Place):
        return normalize(item.item)
    if isinstance(item, dict):
        return {to_bytes(key): normalize(value) for key, value in item.items()}
    if isinstance(item, bool) or item is None or isinstance(item, (Number, Raw)):
        return item
    if isinstance(item, int):
        return Number(str(item))
    return to_bytes(item)


def check_tables(doc, offset=None):
    # Check key order and contiguous key strings of every table under offset.
    if offset is None:
        root = read_entry(doc, 0)
        if root.is_object:
            check_tables(doc, root.value)
        return
    first = read_entry(doc, offset)
    count = (first.key_offset - offset) // ENTRY_BYTES
    previous = None
    expected = first.key_offset
    for index in range(count):
        entry = read_entry(doc, offset + ENTRY_BYTES * index)
        key = bytes(doc[entry.key_offset:entry.key_offset + entry.length])
        if entry.key_offset != expected:
            raise ValueError(f"key string of {key!r} not contiguous")
        if previous is not None and key_order(previous) >= key_order(key):
            raise ValueError(f"{previous!r} not before {key!r}")
        expected += entry.length
        previous = key
        if entry.is_object:
            check_tables(doc, entry.value)


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split("\n") if line]


def read_beats(path):
    beats = []
    for word in read_hex(path):
        data = (word & ((1 << 256) - 1)).to_bytes(32, "little")
        beats.append(Beat(data, (word >> 256) & 0xFFFFFFFF, bool(word >> 288 & 1)))
    return beats


def check_case(folder):
    words = read_hex(f"{folder}/program.hex")
    beats = read_beats(f"{folder}/beats.hex")
    expected = read_hex(f"{folder}/rows.hex")
    counts = read_hex(f"{folder}/count.hex")
    rows = [row.word() for row in run(words, beats)]
    errors = 0
    if counts != [len(beats), len(expected)]:
        print(f"{folder}: count.hex {counts} does not match {len(beats)} beats, {len(expected)} rows")
        errors += 1
    if len(rows) != len(expected):
        print(f"{folder}: model gives {len(rows)} rows, rows.hex has {len(expected)}")
        errors += 1
    for index, (got, want) in enumerate(zip(rows, expected)):
        if got != want:
            print(f"{folder}: row {index} differs\n  model {got:0130x}\n  file  {want:0130x}")
            errors += 1
    print(f"{folder}: {len(beats)} beats, {len(rows)} rows, {errors} errors")
    return errors


def show_case(folder):
    words = read_hex(f"{folder}/program.hex")
    beats = read_beats(f"{folder}/beats.hex")

    # list the program, then one line per row
    for address, steps in program_paths(words):
        keys = " ".join(repr(step.key[:step.length]) for step in steps)
        leaf = steps[-1]
        print(f"path LEAF {address:2} column {leaf.column} cast {leaf.cast} scale {leaf.scale}: {keys}")
    documents = split_documents(beats)
    for index, (document, row) in enumerate(zip(documents, run(words, beats))):
        cells = ["null" if row.nulls[column] else f"{row.values[column]:x}" for column in range(NUM_COLUMNS)]
        state = "broken" if document.broken else f"{len(document.data)} bytes"
        print(f"row {index:3} ({state}): {' '.join(cells)}")
    return 0


# Self-test

# text, scale, expected value (None for null)
ROUNDING_CHECKS = [
    ("1.234", 2, 123),
    ("1.235", 2, 124),
    ("-1.235", 2, -124),
    ("0.004", 2, 0),
    ("-0.004", 2, 0),
    ("0.005", 2, 1),
    ("9.995", 2, 1000),
    ("12.34", 2, 1234),
    ("12.3", 2, 1230),
    ("000.125", 2, 13),
    ("-000.124", 2, -12),
    ("9223372036854775807.4", 0, INT64_MAX),
    ("9223372036854775807.5", 0, None),
    ("-9223372036854775807.5", 0, INT64_MIN),
    ("-9223372036854775808.4", 0, INT64_MIN),
    ("-9223372036854775808.5", 0, None),
    ("-0.0000000000000000005", 18, -1),
    ("0.9999999999999999995", 18, 10 ** 18),
    ("0.0000000000000000004", 18, 0),
    ("0.5", 19, None),
]


def self_test(bad=False):
    failures = 0
    checks = 0

    def expect(name, got, want):
        nonlocal failures, checks
        checks += 1
        if got == want:
            print(f"  pass  {name}")
        else:
            failures += 1
            print(f"  FAIL  {name}: got {got!r}, expected {want!r}")

    print("self-test: encoder against hand-built bytes")
    hand = bytes.fromhex("0000000000010080" "6100000021024000" "61" "040135")
    expect("{'a': 5} encodes as written by hand", encode({"a": 5}), hand)
    # expect price2 before price10, because length ranks before the remaining bytes
    doc = encode({"price10": 1, "price2": 2, "price1": 3})
    names = [bytes(doc[read_entry(doc, 8 + 8 * index).key_offset:][:read_entry(doc, 8 + 8 * index).length])
             for index in range(3)]
    expect("key order price1, price2, price10", names, [b"price1", b"price2", b"price10"])

    print("self-test: walks and casts on hand-computed values")
    program = build_program([
        ("a", INT64, 0),
        ("m", "x", DECIMAL64, 1, 2),
        ("m", "y", BOOL, 2),
        ("big", INT64, 3),
        ("over", INT64, 4),
        ("m", DECIMAL64, 5, 2),
        ("a", STRING, 6),
        ("s", STRING, 6),
    ])
    document = {
        "a": 5,
        "m": {"x": Number("1.5"), "y": True},
        "s": "abc",
        "big": Number("-9223372036854775808"),
        "over": Number("9223372036854775808"),
    }
    row = run(program, beats_of(encode(document)))[0]
    want_one = 151 if bad else 150
    expect("INT64 '5'", (row.values[0], row.nulls[0]), (5, False))
    expect("DECIMAL64 '1.5' at scale 2", (row.values[1], row.nulls[1]), (want_one, False))
    expect("BOOL true", (row.values[2], row.nulls[2]), (1, False))
    expect("INT64 minimum", (row.values[3], row.nulls[3]), (0x8000000000000000, False))
    expect("INT64 overflow is null", (row.values[4], row.nulls[4]), (0, True))
    expect("leaf object is null", (row.values[5], row.nulls[5]), (0, True))
    expect("highest LEAF address wins, STRING 'abc'", (row.values[6], row.nulls[6]), (0x636261, False))
    expect("untargeted column is null", (row.values[7], row.nulls[7]), (0, True))

    print("self-test: DECIMAL64 rounding and its limits")
    for text, scale, want in ROUNDING_CHECKS:
        pair = build_program([("d", DECIMAL64, 0, scale), ("d", INT64, 1)])
        result = run(pair, beats_of(encode({"d": Number(text)})))[0]
        got = None if result.nulls[0] else result.values[0]
        expect(f"'{text}' at scale {scale}", got, None if want is None else want & MASK64)
        expect(f"'{text}' as INT64 is null", result.nulls[1], True)

    print("self-test: row word layout")
    expect("row word of nulls and values", row.word() >> 512, 0b10110000)

    print("self-test: broken documents")
    beats = beats_of(encode(document, length=160))
    beats[0].keep = 0xFFFF00FF
    expect("non-contiguous tkeep gives an all-null row", run(program, beats)[0].nulls, [True] * 8)
    beats = beats_of(encode(document, length=160))
    beats[0].keep = 0xFFFF
    expect("partial beat then data gives an all-null row", run(program, beats)[0].nulls, [True] * 8)
    empty = [Beat(bytes(32), 0, True)]
    expect("empty packet gives one all-null row", [r.nulls for r in run(program, empty)], [[True] * 8])

    print(f"self-test: {checks - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Dottyback-JPE reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-computed cases")
    parser.add_argument("--self-test-bad", action="store_true", help="run with one wrong expected value, which must fail")
    parser.add_argument("--check", nargs="+", metavar="CASE", help="recompute rows.hex of case folders")
    parser.add_argument("--show", metavar="CASE", help="print the paths and expected rows of a case folder")
    arguments = parser.parse_args()
    if arguments.self_test or arguments.self_test_bad:
        return 1 if self_test(bad=arguments.self_test_bad) else 0
    if arguments.show:
        return show_case(arguments.show)
    if arguments.check:
        errors = sum(check_case(folder) for folder in arguments.check)
        return 1 if errors else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
