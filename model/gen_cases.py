#!/usr/bin/env python3
# Dottyback-JPE test case generator

import argparse
import os
import random
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, localcontext

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jpe_model as model
from jpe_model import BOOL, DECIMAL64, INT64, STRING, Beat, Number, Place, Raw, Step

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUMBER_TEXT = re.compile(rb"-?[0-9]+(\.[0-9]+)?")
MISSING = object()


# Independent expectation from the value tree

def expected_scalar(node, cast, scale):
    if cast == BOOL:
        return int(node) if isinstance(node, bool) else None
    if cast == STRING:
        if isinstance(node, bytes) and len(node) <= 8:
            return int.from_bytes(node, "little")
        return None
    if not isinstance(node, Number) or not 1 <= len(node.text) <= 22:
        return None
    if not NUMBER_TEXT.fullmatch(node.text):
        return None
    text = node.text.decode()
    if cast == INT64:
        if "." in text:
            return None
        value = int(text)
    else:
        if scale > 18:
            return None
        with localcontext() as context:
            context.prec = 80
            value = int(Decimal(text).scaleb(scale).quantize(Decimal(1), rounding=ROUND_HALF_UP))
    return value if -(1 << 63) <= value < (1 << 63) else None


def expected_row(tree, paths):
    row = model.Row()
    for keys, cast, column, scale in paths:
        node = tree
        for key in keys:
            if isinstance(node, dict) and key in node:
                node = node[key]
            else:
                node = MISSING
                break
        value = None
        if node is not MISSING and not isinstance(node, dict):
            value = expected_scalar(node, cast, scale)
        row.nulls[column] = value is None
        row.values[column] = 0 if value is None else value & model.MASK64
    return row


def split_path(path):
    keys = tuple(model.to_bytes(item) for item in path if isinstance(item, (str, bytes)))
    numbers = [item for item in path if isinstance(item, int)]
    scale = numbers[2] if len(numbers) > 2 else 0
    return keys, numbers[0], numbers[1], scale


# Case assembly

class Case:
    def __init__(self, name, seed, paths, extra_steps=(), effective=None):
        self.name = name
        self.rng = random.Random(seed)
        self.program = model.build_program(paths, extra_steps)
        self.effective = [split_path(path) for path in (paths if effective is None else effective)]
        self.beats = []
        self.trees = []
        self.encode_checks = 0
        self.row_checks = 0

    def filler(self, count):
        return bytes(self.rng.randrange(256) for _ in range(count))

    def encode(self, tree, length=None, allow_long_keys=False):
        doc = model.encode(tree, length, self.filler, allow_long_keys)
        if model.decode(doc) != model.normalize(tree):
            raise AssertionError(f"{self.name}: decode differs from the encoded tree")
        model.check_tables(doc)
        self.encode_checks += 1
        return doc

    def add(self, tree, length=None, allow_long_keys=False):
        # Encode a tree as one clean packet and keep it for the cross-check.
        doc = self.encode(tree, length, allow_long_keys)
        self.add_beats(model.beats_of(doc, self.filler), tree)
        return doc

    def add_bytes(self, doc):
        self.add_beats(model.beats_of(doc, self.filler))

    def add_beats(self, beats, tree=MISSING):
        self.beats.extend(beats)
        self.trees.append(tree)

    def null_beat(self, last=False):
        return Beat(self.filler(32), 0, last)

    def write(self, folder):
        rows = model.run(self.program, self.beats)
        if len(rows) != len(self.trees):
            raise AssertionError(f"{self.name}: {len(rows)} rows for {len(self.trees)} packets")

        # compare with the tree wherever the packet is clean
        for index, (row, tree) in enumerate(zip(rows, self.trees)):
            if tree is MISSING:
                continue
            want = expected_row(model.normalize(tree), self.effective)
            if row.word() != want.word():
                raise AssertionError(f"{self.name}: document {index} model {row.word():0130x} tree {want.word():0130x}")
            self.row_checks += 1

        # write the four files
        os.makedirs(folder, exist_ok=True)
        lines = {
            "program.hex": [f"{word:064x}" for word in self.program],
            "beats.hex": [f"{beat.word():073x}" for beat in self.beats],
            "rows.hex": [f"{row.word():0130x}" for row in rows],
            "count.hex": [f"{len(self.beats):08x}", f"{len(rows):08x}"],
        }
        for name, content in lines.items():
            with open(os.path.join(folder, name), "w", newline="\n") as handle:
                handle.write("\n".join(content) + "\n")

        nulls = sum(row.nulls.count(True) for row in rows)
        return len(rows), len(self.beats), nulls / (8 * len(rows))


# Value makers

def random_int(rng):
    digits = rng.choice([1, 2, 3, 5, 9, 12, 18, 19])
    value = rng.randrange(10 ** digits)
    if digits == 19:
        value = rng.randrange(1 << 63)
    return -value if rng.random() < 0.3 else value


def random_decimal(rng, scale):
    places = rng.randrange(scale + 1)
    whole = rng.randrange(10 ** rng.randrange(1, max(2, 18 - scale)))
    text = str(whole)
    if places:
        text += "." + "".join(rng.choice("0123456789") for _ in range(places))
    return Number(("-" if rng.random() < 0.3 else "") + text)


def random_string(rng, longest=8):
    return "".join(rng.choice("abcdefghijklmnopqrstuvwxyz0123456789") for _ in range(rng.randrange(longest + 1)))


def valid_leaf(rng, cast, scale):
    if cast == INT64:
        return random_int(rng)
    if cast == DECIMAL64:
        return random_decimal(rng, scale)
    if cast == BOOL:
        return rng.random() < 0.5
    return random_string(rng)


# Workload

WORKLOAD_PATHS = [
    ("account", "profile", "age", INT64, 0),
    ("account", "profile", "vip", BOOL, 1),
    ("account", "limits", "credit", DECIMAL64, 2, 2),
    ("account", "limits", "code", STRING, 3),
    ("order", "total", "amount", DECIMAL64, 4, 4),
    ("order", "total", "items", INT64, 5),
    ("order", "ship", "city", STRING, 6),
    ("order", "ship", "express", BOOL, 7),
]
WORKLOAD_EXTRA_KEYS = ["id", "ts", "rev", "tag", "note", "src", "ver", "flags", "kind", "age_group", "city_code"]


def workload_tree(rng, distractors):
    tree = {}
    for keys, cast, column, scale in (split_path(path) for path in WORKLOAD_PATHS):
        node = tree
        for key in keys[:-1]:
            node = node.setdefault(key.decode(), {})
        node[keys[-1].decode()] = valid_leaf(rng, cast, scale)

    # fill objects up to four keys
    def fill(node):
        for value in list(node.values()):
            if isinstance(value, dict):
                fill(value)
        extra = [key for key in WORKLOAD_EXTRA_KEYS if key not in node]
        for key in rng.sample(extra, min(distractors, 4 - len(node))):
            node[key] = rng.choice([random_int(rng), rng.random() < 0.5, random_string(rng, 6), None])
    fill(tree)
    return tree


def place_randomly(rng, tree, chance):
    # Wrap values in Place so tables and scalars land at varied offsets.
    result = {}
    for key, value in tree.items():
        if isinstance(value, dict):
            value = place_randomly(rng, value, chance)
            if rng.random() < chance:
                value = Place(value, 32, rng.choice([0, 8, 16, 24]))
        elif rng.random() < chance:
            value = Place(value, 32, rng.randrange(32))
        result[key] = value
    return result


def build_workload():
    case = Case("workload", 1001, WORKLOAD_PATHS)
    rng = case.rng
    for index in range(256):
        distractors = rng.randrange(3)
        chance = rng.choice([0.0, 0.2, 0.5])
        while True:
            tree = place_randomly(rng, workload_tree(rng, distractors), chance)
            try:
                case.add(tree, length=512)
                break
            except ValueError:
                distractors = max(0, distractors - 1)
                chance /= 2
    rows = model.run(case.program, case.beats)
    if any(True in row.nulls for row in rows):
        raise AssertionError("workload: a column is null")
    return case


# Random

RANDOM_KEYS = [
    "id", "name", "names", "name_first", "name_last", "value", "values", "price1", "price2",
    "price10", "item", "items", "item_id", "item_no", "user", "user_id", "user_age", "user_zip",
    "a", "b", "ab", "abc", "abcd", "abcde", b"ab\x00", "transaction_reference1", "transaction_reference2",
    "\u00e9t\u00e9", "z", "zz", "qty", "total", "meta", "tags", "x1", "x2", "x10",
]


def random_key(rng):
    if rng.random() < 0.7:
        return model.to_bytes(rng.choice(RANDOM_KEYS))
    alphabet = b"abcdefghijklmnopqrstuvwxyz_0123456789\x01\x7f\x80\xc3\xff"
    return bytes(rng.choice(alphabet) for _ in range(rng.randrange(1, 23)))


def random_program(rng):
    paths = []
    for column in rng.sample(range(8), 7):
        keys = [random_key(rng) for _ in range(rng.randrange(1, 5))]
        cast = rng.randrange(4)
        scale = rng.randrange(19) if cast == DECIMAL64 else 0
        paths.append((*keys, cast, column, scale))
    used = sum(len(path) - 3 for path in paths)
    tail = [Step(key=random_key(rng), kind=model.DESCEND) for _ in range(model.PROG_WORDS - used)]
    return paths, tail


def broken_leaf(rng, cast, scale):
    choice = rng.randrange(12)
    if choice == 0:
        return None
    if choice == 1:
        return {}
    if choice == 2:
        return {model.to_bytes(rng.choice(RANDOM_KEYS)): 1}
    if choice == 3:
        return Raw(bytes([rng.choice([0x00, 0x07, 0x42, 0xFF])]))
    if choice == 4:
        return Number(rng.choice(["1.", ".5", "+1", "1e5", "--1", "-", "1.2.3", " 7", "0x1f", "12a"]))
    if choice == 5:
        return Number("9" * rng.randrange(19, 23))
    if choice == 6:
        return Number("1" + "0" * 22)
    if choice == 7:
        return random_string(rng, 40)
    if choice == 8:
        return rng.random() < 0.5
    if choice == 9:
        return random_int(rng)
    if choice == 10:
        return random_decimal(rng, 18)
    return Number("-" + str(rng.randrange(1 << 63, 1 << 64)))


def random_scalar(rng):
    return rng.choice([
        random_int(rng), random_decimal(rng, rng.randrange(6)), rng.random() < 0.5,
        random_string(rng, 12), None, {},
    ])


def random_object(rng, depth, size):
    node = {}
    while len(node) < size:
        key = random_key(rng)
        if depth > 0 and rng.random() < 0.15:
            node[key] = random_object(rng, depth - 1, rng.randrange(1, 5))
        else:
            node[key] = random_scalar(rng)
    return node


def object_size(rng):
    return rng.choice([1, 2, 2, 3, 3, 4, 4, 5, 6, 8, 12, 40])


def inner_size(rng):
    return rng.choice([0, 0, 1, 1, 2, 3, 5])


def random_tree(rng, paths):
    tree = random_object(rng, 1, object_size(rng))
    for keys, cast, column, scale in (split_path(path) for path in paths):
        if rng.random() < 0.1:
            continue
        node = tree
        for key in keys[:-1]:
            child = node.get(key)
            if not isinstance(child, dict) or not child:
                if rng.random() < 0.05:
                    node[key] = random_scalar(rng)
                    break
                child = random_object(rng, 0, inner_size(rng))
                node[key] = child
            node = child
        else:
            leaf = valid_leaf(rng, cast, scale) if rng.random() < 0.8 else broken_leaf(rng, cast, scale)
            node[keys[-1]] = leaf

    # trim objects to 40 keys
    def trim(node):
        for key in list(node)[40:]:
            del node[key]
        for value in node.values():
            if isinstance(value, dict):
                trim(value)
    trim(tree)
    return tree


def spread(rng, tree, kind):
    # Push values apart to get small, medium and large documents.
    if kind == "small":
        return place_randomly(rng, tree, 0.1)
    modulus = 256 if kind == "medium" else 4096
    result = place_randomly(rng, tree, 0.3)
    key = rng.choice(list(result))
    result[key] = Place(result[key], modulus, rng.randrange(0, modulus, 8))
    return result


def build_random():
    rng = random.Random(2002)
    paths, tail = random_program(rng)
    case = Case("random", 2003, paths, tail)
    rng = case.rng
    for index in range(150):
        kind = rng.choices(["tiny", "small", "medium", "large"], [2, 14, 5, 1])[0]
        if kind == "tiny":
            tree = random_object(rng, 0, rng.randrange(1, 4))
        else:
            tree = spread(rng, random_tree(rng, paths), kind)
        doc = case.encode(tree)
        beats = model.beats_of(doc, case.filler)

        # drop null beats into a few packets
        if rng.random() < 0.08:
            beats.insert(rng.randrange(len(beats)), case.null_beat())
        if rng.random() < 0.05:
            beats[-1].last = False
            beats.append(case.null_beat(last=True))
        case.add_beats(beats, tree)
    return case


# Directed: keys

ELEMENT = "\u00e9l\u00e9ment".encode()
LINE = "customer_address_line"


def aligned_pad(tree, target, alignment, pad_letter):
    # Add a key that sorts first so the target key string starts at the given offset modulo 8.
    keys = sorted((model.to_bytes(key) for key in tree), key=model.key_order)
    before = sum(len(key) for key in keys if model.key_order(key) < model.key_order(target))
    pad = (alignment - before) % 8 or 8
    tree[pad_letter * pad] = 0
    return tree


def items_object(rng, target_index):
    keys = set()
    while len(keys) < 39:
        size = rng.randrange(1, 12)
        keys.add(bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz\xc3\xa9\xc4\xff") for _ in range(size)))
    keys.update(ELEMENT[:-1] + bytes([byte]) for byte in (0x73, 0x75, 0xff))
    keys.discard(ELEMENT)
    ordered = sorted(keys, key=model.key_order)[:39]
    node = {key: index for index, key in enumerate(ordered)}
    if target_index is not None:
        # move keys so the target lands at target_index in key order
        smaller = [key for key in ordered if model.key_order(key) < model.key_order(ELEMENT)]
        larger = [key for key in ordered if model.key_order(key) > model.key_order(ELEMENT)]
        while len(smaller) > target_index:
            smaller.pop(0)
            larger.append(b"\xff" + bytes([0x80 + len(larger)]) * 3)
        while len(smaller) < target_index:
            larger.pop()
            smaller.append(b"a" + bytes([0x30 + len(smaller) % 10]) * (1 + len(smaller) // 10))
        node = {key: index for index, key in enumerate(smaller + larger)}
        node[ELEMENT] = 7000 + target_index
    return node


def build_directed_keys():
    paths = [
        ("user", INT64, 0),
        ("user_age", INT64, 1),
        (LINE + "2", STRING, 2),
        (LINE + "3", INT64, 3),
        ("price1", INT64, 4),
        ("price10", INT64, 5),
        ("price2", INT64, 6),
        ("items", ELEMENT, INT64, 7),
    ]
    ignored = [Step(key=b"user", kind=model.LEAF, column=0, cast=STRING)]
    case = Case("directed_keys", 3001, paths, ignored)
    rng = case.rng

    # add neighbours of every key by prefix and length
    base = {
        "user": 11, "user_age": 12, "user_id": 13, "users": 14, "username": 15, "use": 16, "u": 17,
        LINE + "2": "line2", LINE + "3": 33, "price1": 41, "price10": 410, "price2": 42,
        "price": 40, "price20": 420, "prices": 43, "price100": 4100,
        "items": items_object(rng, 5),
    }
    case.add(dict(base))
    case.add({key: value for key, value in base.items() if key not in ("user", "user_age")} | {"user_ag": 1, "user_agex": 2})

    # place the target among two to four candidates at every position and key alignment
    others = ["user_abc", "user_zip", "user_xyz", "user_aaa", "user_zzz", "user_agd", "user_agf", "userAage"]
    alignment = 0
    for count in (2, 3, 4):
        for position in range(count):
            chosen = rng.sample(others, count - 1)
            group = sorted(chosen + ["user_age"], key=lambda key: model.key_order(key.encode()))
            while group.index("user_age") != position:
                chosen = rng.sample(others, count - 1)
                group = sorted(chosen + ["user_age"], key=lambda key: model.key_order(key.encode()))
            tree = {key: 100 + index for index, key in enumerate(group)}
            tree["user_age"] = 1000 * count + position
            tree["user"] = position
            case.add(Place(aligned_pad(tree, b"user_age", alignment % 8, "a"), 32, 8 * (alignment % 4)))
            alignment += 1
    tree = {key: 1 for key in ["user_aaa", "user_abc", "user_zip", "user_zzz"]}
    case.add(aligned_pad(tree, b"user_aaa", 5, "a"))

    # align 22-byte candidates and add the 23-byte key that must not match
    for alignment in range(8):
        tree = {LINE + str(index): index for index in range(1, 5)}
        tree[LINE + "2"] = "ab" * (alignment % 5)
        case.add(Place(aligned_pad(tree, (LINE + "1").encode(), alignment, "a"), 32, 8 * (alignment // 2 % 4)))
    case.add({LINE + "3x": 23, LINE + "2": "only"}, allow_long_keys=True)
    case.add({LINE + "3x": 23, LINE + "3": 22}, allow_long_keys=True)
    case.add({LINE: 21, LINE + "33": 23, LINE + "3": 3}, allow_long_keys=True)

    # order price1, price2 and price10 by length first
    case.add({"price": 0, "price1": 1, "price2": 2, "prices": 3, "price10": 10, "price20": 20, "price100": 100})
    case.add({"price10": 10, "price100": 100, "price": 0})
    case.add({"price1": 1, "price2": 2, "price20": 20})

    # search forty keys with the target first, in the middle, last and missing
    for position in (0, 1, 19, 38, 39):
        case.add({"items": items_object(rng, position), "user": position})
    case.add({"items": items_object(rng, None)})
    case.add({"items": 5, "user": -1})
    case.add({"items": {}, "user": -2})
    case.add({"items": {ELEMENT: {"a": 1}}, "user": -3})
    return case


# Directed: offsets

OFFSET_PATHS = [
    ("t", "v", INT64, 0),
    ("s", STRING, 1),
    ("b", BOOL, 2),
    ("d", DECIMAL64, 3, 3),
    ("o", "p", "q", INT64, 4),
    ("x", INT64, 5),
    ("y", INT64, 5),
]


def offsets_tree(index, rng):
    return {
        "t": Place({
            "u": index,
            "v": Place(Number(str(rng.randrange(10 ** (1 + index % 19)))), 32, index),
            "v0": True,
            "w": "w",
        }, 32, 8 * (index % 4)),
        "s": Place(random_string(rng), 32, (5 * index + 3) % 32),
        "b": Place(index % 2 == 0, 32, (3 * index + 1) % 32),
        "d": Place(random_decimal(rng, 3), 32, (7 * index + 2) % 32),
        "o": Place({"p": Place({"q": Place(index, 8, index % 8)}, 32, 8 * ((index + 1) % 4))}, 32, 8 * ((index + 2) % 4)),
        "x": index,
        **({"y": -index} if index % 3 else {}),
    }


def locate(doc, keys):
    node = model.read_entry(doc, 0)
    for key in keys:
        node = model.find_entry(doc, node, Step(key=key.encode(), kind=model.DESCEND))
    return node


def patch_entry(doc, offset, **fields):
    entry = model.read_entry(doc, offset)
    for name, value in fields.items():
        setattr(entry, name, value)
    doc[offset:offset + 8] = model.pack_entry(entry.prefix, entry.length, entry.value, entry.key_offset, entry.is_object)


def table_entry(doc, keys):
    # Return the offset of the entry that holds the last key.
    parent = locate(doc, keys[:-1]) if len(keys) > 1 else model.read_entry(doc, 0)
    first = model.read_entry(doc, parent.value)
    for index in range((first.key_offset - parent.value) // 8):
        offset = parent.value + 8 * index
        entry = model.read_entry(doc, offset)
        if doc[entry.key_offset:entry.key_offset + entry.length] == keys[-1].encode():
            return offset
    raise KeyError(keys)


def build_directed_offsets():
    ignored = [Step(key=b"v", kind=model.RESERVED), Step(key=b"x", kind=model.LEAF, column=6)]
    case = Case("directed_offsets", 4001, OFFSET_PATHS, ignored)
    rng = case.rng

    # move tables and scalars through every row position
    for index in range(32):
        case.add(Place(offsets_tree(index, rng), 32, 8 * (index % 4)))

    # use offsets with bit 12 set, up to the last byte of the window
    case.add({
        "b": Place(True, offset=300),
        "d": Place(Number("-1.125"), offset=2047),
        "o": Place({"p": {"q": 4097}}, offset=4096),
        "s": Place("hi", offset=6141),
        "t": Place({"v": Place(Number("8191"), offset=8186)}, offset=8160),
    })

    # reach leaves that are not scalars of the cast
    case.add({"t": {"v": {"w": 1}}, "s": None, "b": {}, "d": Raw(b"\x07"), "o": {"p": 3}, "x": 1, "y": None})
    case.add({"t": 5, "s": b"", "b": Raw(b"\x00"), "d": Number("0.0001"), "o": {"p": {}}, "x": None, "y": 1})

    # end scalars at the last byte, then one byte short
    for tree in ({"y": Number("123456")}, {"s": "abcdefgh"}, {"b": False}, {"d": Number("7.5")}):
        doc = case.encode(tree)
        case.add_beats(model.beats_of(doc, case.filler), tree)
        case.add_bytes(doc[:-1])

    # cut key strings and tables with the document end
    tree = {"b": True, "s": "ok", "t": {"v": 9}}
    doc = case.encode(tree)
    key = model.read_entry(doc, table_entry(doc, ["t", "v"])).key_offset
    case.add_bytes(doc[:key])
    case.add_bytes(doc[:key + 1])
    root = model.read_entry(doc, 0).value
    case.add_bytes(doc[:root + 4])
    case.add_bytes(doc[:root + 8 * 3 - 1])
    case.add_bytes(doc[:8])
    case.add_bytes(doc[:5])

    # corrupt the root and the tables
    case.add(5)
    base = {"b": True, "s": "ok", "t": {"v": 9}, "x": 3}
    doc = bytearray(case.encode(base))
    patch_entry(doc, 0, value=model.read_entry(doc, 0).value + 4)
    case.add_bytes(bytes(doc))
    doc = bytearray(case.encode(base))
    child = locate(doc, ["t"]).value
    patch_entry(doc, child, key_offset=child)
    case.add_bytes(bytes(doc))
    doc = bytearray(case.encode(base))
    patch_entry(doc, child, key_offset=model.read_entry(doc, child).key_offset + 1)
    case.add_bytes(bytes(doc))
    doc = bytearray(case.encode(base))
    patch_entry(doc, table_entry(doc, ["t", "v"]), value=8191)
    case.add_bytes(bytes(doc))
    doc = bytearray(case.encode(base))
    patch_entry(doc, table_entry(doc, ["t"]), value=child + 2)
    case.add_bytes(bytes(doc))
    return case


# Directed: stream

STREAM_PATHS = [
    ("a", INT64, 0),
    ("b", STRING, 1),
    ("c", BOOL, 2),
    ("e", "f", DECIMAL64, 3, 2),
    ("g", INT64, 4),
    ("h", INT64, 5),
]
DEEP_LEVELS = 56


def stream_tree(rng, index):
    return {"a": index, "b": random_string(rng), "c": index % 2 == 1, "e": {"f": random_decimal(rng, 2)},
            "g": random_int(rng), "h": -index}


def deep_tree(levels, leaf):
    node = {"z": leaf}
    for level in range(levels):
        node = {"n": node}
    return node


def build_directed_stream():
    deep = ("n",) * DEEP_LEVELS + ("z", INT64, 6)
    case = Case("directed_stream", 5001, STREAM_PATHS + [deep])
    rng = case.rng
    if len(case.program) != 64 or model.program_paths(case.program)[-1][0] != 63:
        raise AssertionError("directed_stream: deep LEAF is not at step 63")

    # send one-beat documents, partial and full
    case.add({"a": 1, "c": True})
    case.add({"a": 2, "c": False}, length=32)

    # send 8 KB documents and the sizes around them
    big = {"a": 3, "b": "big", "c": True, "e": {"f": Number("1.5")},
           "g": Place(Number("-4096"), offset=4096), "h": Place(Number("8191"), offset=8186)}
    doc = case.encode(big, length=8192)
    case.add_beats(model.beats_of(doc, case.filler), big)
    beats = model.beats_of(doc, case.filler)
    beats[-1].last = False
    case.add_beats(beats + [case.null_beat(last=True)], big)
    case.add_bytes(doc + b"\x00")
    case.add_bytes(doc + case.filler(32))
    case.add(stream_tree(rng, 4))

    # add null beats and empty packets
    tree = stream_tree(rng, 5)
    beats = model.beats_of(case.encode(tree, length=128), case.filler)
    beats[-1].last = False
    case.add_beats(beats + [case.null_beat(last=True)], tree)
    case.add_beats([case.null_beat(last=True)])
    case.add_beats([case.null_beat(), case.null_beat(), case.null_beat(last=True)])
    tree = stream_tree(rng, 6)
    beats = model.beats_of(case.encode(tree), case.filler)
    beats.insert(1, case.null_beat())
    beats.insert(0, case.null_beat())
    case.add_beats(beats, tree)

    # break tkeep in the middle, first and last beat
    for position, keep in ((1, 0xFFFFFFFE), (0, 0x00FF00FF), (-1, 0x00000005), (0, 0x80000000)):
        beats = model.beats_of(case.encode(stream_tree(rng, 7)), case.filler)
        beats[position].keep = keep
        case.add_beats(beats)
    case.add(stream_tree(rng, 8))

    # send a partial beat before more data
    doc = case.encode(stream_tree(rng, 9))
    beats = model.beats_of(doc[:20], case.filler)[:1] + model.beats_of(doc[20:], case.filler)
    beats[0].last = False
    case.add_beats(beats)
    beats = model.beats_of(doc[:20], case.filler)[:1] + [case.null_beat()] + model.beats_of(doc[20:], case.filler)
    beats[0].last = False
    case.add_beats(beats)
    tree = stream_tree(rng, 10)
    size = len(case.encode(tree))
    beats = model.beats_of(case.encode(tree, length=size + 1 if size % 32 == 0 else size), case.filler)
    beats[-1].last = False
    case.add_beats(beats + [case.null_beat(last=True)], tree)
    beats = model.beats_of(doc[:40], case.filler) + model.beats_of(doc[40:], case.filler)
    beats[1].last = False
    case.add_beats(beats)

    # send documents shorter than a root descriptor
    case.add_bytes(bytes([0x01]))
    case.add_bytes(doc[:7])
    case.add(stream_tree(rng, 11))

    # walk a path of 57 levels whose LEAF is the last step
    case.add(stream_tree(rng, 12) | deep_tree(DEEP_LEVELS, 57))
    case.add(deep_tree(DEEP_LEVELS - 1, 56))
    case.add(stream_tree(rng, 13))
    return case


# Limits

LIMIT_PATHS = [
    ("i", INT64, 0),
    ("d0", DECIMAL64, 1, 0),
    ("d2", DECIMAL64, 2, 2),
    ("d9", DECIMAL64, 3, 9),
    ("d18", DECIMAL64, 4, 18),
    ("d19", DECIMAL64, 5, 19),
    ("s", STRING, 6),
    ("b", BOOL, 7),
]


def numbers(*texts):
    return [Number(text) for text in texts]


LIMIT_VALUES = {
    "i": numbers(
        "0", "-0", "1", "-1", "9223372036854775807", "-9223372036854775808", "9223372036854775808",
        "-9223372036854775809", "0009223372036854775807", "-009223372036854775808", "00009223372036854775807",
        "-000000000000000000001", "18446744073709551615", "0000000000000000000000", "1.0", "1.", ".5",
        "-", "", "+1", "1e3", " 1", "1 ", "--1", "0x10", "12a", "-00",
    ) + [True, "12", None, {}, {"k": 1}, Raw(b"\x07"), Raw(b"\x00")],
    "d0": numbers("12", "12.0", "-9223372036854775808", "9223372036854775808", "-0.0", "007", "1.") + [False],
    "d2": numbers(
        "1.5", "1.25", "1.255", "-0.01", "92233720368547758.07", "92233720368547758.08",
        "-92233720368547758.08", "-92233720368547758.09", "92233720368547758", "92233720368547757", "0.00", "5",
    ),
    "d9": numbers(
        "9223372036.854775807", "9223372036.854775808", "1", "-9223372036.854775808", "0.000000001",
        "0.0000000001", "9223372037", "9223372036",
    ),
    "d18": numbers(
        "9.223372036854775807", "-9.223372036854775808", "9.223372036854775808", "10", "0.000000000000000001",
        "0.0000000000000000001", "1", "-1.5", "9", "-9.3",
    ),
    "d19": numbers("0", "1", "0.5"),
    "s": ["", "a", "abcdefgh", "abcdefghi", b"\x00", b"\xff" * 8, b"\x00" * 7 + b"\x01", "x" * 255,
          Number("12"), True, None, {}],
    "b": [True, False, Number("1"), "true", None, {}, Raw(b"\x09")],
}


def build_limits():
    case = Case("limits", 6001, LIMIT_PATHS)
    rng = case.rng
    count = max(len(values) for values in LIMIT_VALUES.values())
    for index in range(count):
        tree = {key: Place(values[index % len(values)], 8, rng.randrange(8)) for key, values in LIMIT_VALUES.items()}
        case.add(tree)
    return case


# Directed: rounding

ROUND_PATHS = [
    ("r0", DECIMAL64, 0, 0),
    ("r1", DECIMAL64, 1, 1),
    ("r2", DECIMAL64, 2, 2),
    ("r3", DECIMAL64, 3, 3),
    ("r7", DECIMAL64, 4, 7),
    ("r12", DECIMAL64, 5, 12),
    ("r18", DECIMAL64, 6, 18),
    ("i", INT64, 7),
]

# Each scale gets ties, values just below a tie, carries through nines, negative text that
# rounds to 0, leading zeros before a rounding digit, the INT64 edges reached or passed by
# rounding, and numbers with no more digits after the point than the scale.
ROUND_VALUES = {
    "r0": numbers(
        "9223372036854775807.4", "9223372036854775807.5", "-9223372036854775807.5", "-9223372036854775808.4",
        "-9223372036854775808.5", "9223372036854775806.5", "9223372036854775808.1", "0.5", "-0.5", "0.4", "-0.4",
        "-0.49999", "2.5", "-2.5", "1.49", "999999999999999999.5", "0009.5", "-0.0", "12.0", "7", "1.2.5",
    ),
    "r1": numbers(
        "0.05", "-0.05", "0.04", "-0.04", "1.25", "-1.25", "9.95", "99.99", "000.15", "-000.0049",
        "922337203685477580.74", "922337203685477580.75", "-922337203685477580.84", "-922337203685477580.85",
        "0.1", "5", "-0.95",
    ),
    "r2": numbers(
        "1.234", "1.235", "-1.235", "0.004", "-0.004", "0.005", "9.995", "000.125", "-000.125", "0.0049999",
        "0.0050", "1.50", "1.5", "-0.995", "92233720368547758.074", "92233720368547758.075", "-0.00",
    ),
    "r3": numbers(
        "0.0005", "-0.0005", "0.0004999", "9.9995", "-99.9995", "1.2345", "3.14159", "0000.0005", "1.000", "2",
        "-0.0004",
    ),
    "r7": numbers(
        "0.00000005", "-0.00000004", "9.99999995", "1.23456785", "-1.23456784", "0.1234567", "-0.1234",
        "922337203685.47758075", "922337203685.47758074", "-922337203685.47758085",
    ),
    "r12": numbers(
        "0.0000000000005", "-0.0000000000005", "0.0000000000004", "999999.9999999999995", "9999999.9999999999995",
        "1.0000000000005", "-9223372.0368547758075", "9223372.0368547758075", "0.000000000001", "-42",
    ),
    "r18": numbers(
        "-0.0000000000000000005", "0.9999999999999999995", "0.0000000000000000005", "-0.0000000000000000004",
        "9.2233720368547758075", "9.2233720368547758074", "-9.2233720368547758084", "-9.2233720368547758085",
        "00.0000000000000000015", "1.5", "0.000000000000000001", "-0.0000000000000000049",
    ),
    "i": numbers("1.5", "2.0", "-0.5", "7", "0.0", "12.5", "9223372036854775807", "-0.4"),
}


def build_directed_round():
    case = Case("directed_round", 8001, ROUND_PATHS)
    rng = case.rng

    # cycle through every list twice, each scalar at a random byte of a row
    count = 2 * max(len(values) for values in ROUND_VALUES.values())
    for index in range(count):
        tree = {key: Place(values[index % len(values)], 32, rng.randrange(32)) for key, values in ROUND_VALUES.items()}
        case.add(tree)
    return case


# Peak load

# Eight paths of depth eight fill the 64 program steps. Every key is at most four bytes and every
# object has at most four keys, so each level is a single table read with its step read.
PEAK_CHAIN = ("feed", "page", "item", "body", "attr")
PEAK_BRANCHES = (("lo", "hi"), ("in", "out"), ("min", "max"))
PEAK_CASTS = (INT64, DECIMAL64, BOOL, STRING, INT64, STRING, DECIMAL64, BOOL)
PEAK_SCALES = (0, 4, 0, 0, 0, 0, 2, 0)
PEAK_PATHS = [
    (*PEAK_CHAIN, PEAK_BRANCHES[0][column >> 2], PEAK_BRANCHES[1][(column >> 1) & 1], PEAK_BRANCHES[2][column & 1],
     PEAK_CASTS[column], column, PEAK_SCALES[column])
    for column in range(8)
]
PEAK_EXTRA_KEYS = ["id", "ts", "rev", "tag", "src", "ver", "kind", "seq"]
# Size the documents so that each engine receives one about as often as it finishes one. A walk
# takes about 83 cycles, and 11 beats give 88 cycles between documents at eight engines.
PEAK_BYTES = 352


def peak_tree(rng, distractors):
    tree = {}
    for keys, cast, column, scale in (split_path(path) for path in PEAK_PATHS):
        node = tree
        for key in keys[:-1]:
            node = node.setdefault(key.decode(), {})
        node[keys[-1].decode()] = valid_leaf(rng, cast, scale)

    # Add short distractor keys to a few objects, keeping four keys at most
    def fill(node):
        for value in list(node.values()):
            if isinstance(value, dict):
                fill(value)
        if len(node) < 4 and rng.random() < distractors:
            key = rng.choice([key for key in PEAK_EXTRA_KEYS if key not in node])
            node[key] = rng.choice([rng.randrange(1000), rng.random() < 0.5, None])
    fill(tree)
    return tree


def build_peak():
    case = Case("peak", 7001, PEAK_PATHS)
    rng = case.rng
    for index in range(256):
        distractors = rng.choice([0.0, 0.1, 0.2])
        chance = rng.choice([0.0, 0.1, 0.2])
        while True:
            tree = place_randomly(rng, peak_tree(rng, distractors), chance)
            try:
                case.add(tree, length=PEAK_BYTES)
                break
            except ValueError:
                distractors /= 2
                chance /= 2
    rows = model.run(case.program, case.beats)
    if any(True in row.nulls for row in rows):
        raise AssertionError("peak: a column is null")
    return case


BUILDERS = {
    "workload": build_workload,
    "random": build_random,
    "directed_keys": build_directed_keys,
    "directed_offsets": build_directed_offsets,
    "directed_stream": build_directed_stream,
    "limits": build_limits,
    "directed_round": build_directed_round,
    "peak": build_peak,
}


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the testbench")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"), help="case folder root")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="case names")
    arguments = parser.parse_args()

    print(f"{'case':18} {'documents':>9} {'beats':>6} {'null share':>10} {'encode checks':>13} {'row checks':>10}")
    for name in arguments.cases:
        case = BUILDERS[name]()
        documents, beats, share = case.write(os.path.join(arguments.out, name))
        print(f"{name:18} {documents:9} {beats:6} {share:10.3f} {case.encode_checks:13} {case.row_checks:10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
