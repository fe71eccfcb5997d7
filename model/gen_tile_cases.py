#!/usr/bin/env python3
"""Writes the tile testbench's case files, tests/cases/tile_<test>_in.hex and _out.hex.

Each case is a cycle-by-cycle drive of the tile's inputs and, for every input
cycle t, the outputs expected in cycle t + L + 1. TileSim holds the tile's
contract (Paua-MVR interface, Tile ports) and refuses a drive that the contract
leaves undefined.
"""

import argparse
import os
import random
import re
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mvr_model as mvr

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAGIC = 0x711E
RESET_CYCLES = 16
RESET_DELAY = 2
MAX_CYCLES = 16384

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
HALF = 0x3F000000
INF = 0x7F800000
MINUS_INF = 0xFF800000
NAN = 0x7FC00000
MAX = 0x7F7FFFFF
IDENTITY = (ONE, 0, ONE, 0)


def package_parameter(name):
    text = open(os.path.join(ROOT, "rtl", "mvr_pkg.sv")).read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise SystemExit("rtl/mvr_pkg.sv has no %s" % name)
    return int(match.group(1))


def bits_of(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


class DriveError(Exception):
    pass


# stimulus and expected word layouts, shared with the testbench

IN_FIELDS = {
    "rst_n": (0, 1), "in_valid": (1, 1), "in_word": (2, 1), "in_set": (3, 1), "in_bank": (4, 1),
    "in_index": (5, 6), "in_data": (11, 64), "k_valid": (75, 1), "k_set": (76, 1),
    "k_select": (77, 2), "k_data": (79, 32), "tri_valid": (111, 1), "tri_bank": (112, 1),
    "tri_index": (113, 18), "tri_number": (131, 7), "tri_count": (138, 7),
}
SLOT_BASE = 160
SLOT_STRIDE = 16
OUT_FIELDS = {
    "vtx_valid": (0, 1), "vtx_word": (1, 1), "vtx_data": (2, 64),
    "oc_valid": (66, 1), "oc_bank": (67, 1), "oc_index": (68, 6), "oc_code": (74, 7),
    "tri_valid": (81, 1), "tri_keep": (82, 1), "tri_record": (83, 32),
}


def pack(fields, layout):
    word = 0
    for name, value in fields.items():
        low, width = layout[name]
        if value >> width:
            raise DriveError("%s = %x does not fit %d bits" % (name, value, width))
        word |= value << low
    return word


class TileSim:
    """Cycle model of one tile as seen at its ports."""

    def __init__(self, latency, slots, self_slot):
        self.latency = latency
        self.slots = slots
        self.self_slot = self_slot
        self.cycle = 0
        self.sets = [IDENTITY, IDENTITY]
        self.pending_loads = []
        self.last_use = [-1000, -1000]
        self.load_cycles = [[], []]
        self.table = [[None] * 64 for _ in range(2)]
        self.own_writes = {}
        self.expected = []
        self.word0 = None
        self.pin_low = []
        self.reset_seen = False

    def idle_expected(self):
        return {"vtx_valid": 0, "oc_valid": 0, "tri_valid": 0}

    def own_write_at(self, cycle):
        return self.own_writes.get(cycle)

    def tile_reset(self, cycle):
        """The tile acts on rst_n two edges after its pin."""
        return RESET_DELAY <= cycle < len(self.pin_low) + RESET_DELAY and self.pin_low[cycle - RESET_DELAY]

    def write_undefined(self, cycle):
        """An outcode at the release edge of a one-cycle reset, which the tile ports leave open."""
        return (cycle >= RESET_DELAY and self.pin_low[cycle - 1] and not self.pin_low[cycle]
                and not self.tile_reset(cycle))

    def step(self, drive):
        t = self.cycle
        latency = self.latency
        self.pin_low.append(not drive.get("rst_n", 1))

        # constants effective for words of this cycle
        remaining = []
        for effective, kind, payload in self.pending_loads:
            if effective == t:
                if kind == "reset":
                    self.sets = [IDENTITY, IDENTITY]
                else:
                    chosen, select, data = payload
                    words = list(self.sets[chosen])
                    words[select] = data
                    self.sets[chosen] = tuple(words)
            else:
                remaining.append((effective, kind, payload))
        self.pending_loads = remaining

        expected = self.idle_expected()

        # a reset edge empties the pipeline and drops every input of its own edge
        if self.tile_reset(t):
            self.reset_seen = True
            for earlier in range(max(0, t - latency), t):
                self.expected[earlier] = self.idle_expected()
                self.own_writes.pop(earlier + latency + 1, None)
            self.own_writes.pop(t, None)
            self.pending_loads = [item for item in self.pending_loads if item[1] != "load"]
            self.pending_loads.append((t + 1, "reset", None))
            self.last_use = [-1000, -1000]
            self.load_cycles = [[], []]
            self.word0 = None
            self.expected.append(expected)
            self.cycle += 1
            return

        if not self.reset_seen:
            busy = [name for name in ("in_valid", "k_valid", "tri_valid") if drive.get(name)]
            busy += [name for name in drive if name.startswith("oc") and name.endswith("_valid") and drive[name]]
            if busy:
                raise DriveError("cycle %d: %s before the first reset acts" % (t, ", ".join(busy)))
            self.expected.append(expected)
            self.cycle += 1
            return

        # operand words
        if drive.get("in_valid"):
            word = drive["in_word"]
            chosen = drive["in_set"]
            data = drive["in_data"]
            for load_cycle in self.load_cycles[chosen]:
                if t - 1 <= load_cycle <= t + latency + 1 and not self.tile_reset(t + 1):
                    raise DriveError("cycle %d: word uses set %d loaded in cycle %d" % (t, chosen, load_cycle))
            self.last_use[chosen] = t
            sx, ox, sy, oy = self.sets[chosen]
            if word == 0:
                if self.word0 is not None:
                    raise DriveError("cycle %d: word 0 after word 0" % t)
                x = data & 0xFFFFFFFF
                w = data >> 32
                self.word0 = (t, chosen, drive["in_index"], drive["in_bank"], x, w)
                xp = mvr.transform(sx, x, ox, w)
                expected.update(vtx_valid=1, vtx_word=0, vtx_data=(mvr.flush(w) << 32) | xp)
            else:
                if self.word0 is None or self.word0[0] != t - 1:
                    raise DriveError("cycle %d: word 1 without its word 0" % t)
                _, first_set, index, bank, x, w = self.word0
                if (first_set, index, bank) != (chosen, drive["in_index"], drive["in_bank"]):
                    raise DriveError("cycle %d: word 1 differs from its word 0" % t)
                self.word0 = None
                y = data & 0xFFFFFFFF
                z = data >> 32
                fx0 = self.expected[t - 1]["vtx_data"] & 0xFFFFFFFF
                yp = mvr.transform(sy, y, oy, w)
                code = mvr.outcode(x, y, z, w, fx0, yp)
                expected.update(vtx_valid=1, vtx_word=1, vtx_data=(mvr.flush(z) << 32) | yp,
                                oc_valid=1, oc_index=index, oc_bank=bank, oc_code=code)
                self.own_writes[t + latency + 1] = (bank, index, code)
        elif self.word0 is not None:
            raise DriveError("cycle %d: word 0 without its word 1" % (t - 1))

        # constant loads, lost when the tile is reset at the next edge
        if drive.get("k_valid") and not self.tile_reset(t + 1):
            chosen = drive["k_set"]
            if self.last_use[chosen] >= t - latency - 1:
                raise DriveError("cycle %d: set %d loaded while in use (cycle %d)" % (t, chosen, self.last_use[chosen]))
            self.load_cycles[chosen].append(t)
            self.pending_loads.append((t + 2, "load", (chosen, drive["k_select"], drive["k_data"])))

        # triangle lookups see the table before this cycle's writes
        if drive.get("tri_valid"):
            packed = drive["tri_index"]
            tri = (packed & 63, (packed >> 6) & 63, (packed >> 12) & 63)
            entries = self.table[drive["tri_bank"]]
            if any(entries[index] is None for index in tri):
                raise DriveError("cycle %d: triangle %r reads an unknown entry" % (t, tri))
            count = drive["tri_count"]
            if count > 64:
                raise DriveError("cycle %d: vertex count %d" % (t, count))
            expected.update(tri_valid=1, tri_keep=int(mvr.triangle_kept(tri, count, entries)),
                            tri_record=mvr.triangle_record(tri, drive["tri_number"], entries))

        # table writes
        writes = []
        landing = self.own_writes.pop(t, None)
        if landing is not None:
            writes.append(landing)
        for slot in range(self.slots):
            if slot != self.self_slot and drive.get("oc%d_valid" % slot):
                writes.append((drive["oc%d_bank" % slot], drive["oc%d_index" % slot], drive["oc%d_code" % slot]))
        targets = [(bank, index) for bank, index, _ in writes]
        if len(set(targets)) != len(targets):
            raise DriveError("cycle %d: two writes to one entry" % t)
        undefined = self.write_undefined(t)
        for bank, index, code in writes:
            self.table[bank][index] = None if undefined else code

        self.expected.append(expected)
        self.cycle += 1


class Case:
    """A timeline of drives, filled in by the tests and then simulated."""

    def __init__(self, name, latency, slots, self_slot, seed):
        self.name = name
        self.latency = latency
        self.slots = slots
        self.self_slot = self_slot
        self.random = random.Random(seed)
        self.drives = []
        self.reset(RESET_CYCLES)
        self.idle(RESET_DELAY)

    def at(self, cycle):
        while len(self.drives) <= cycle:
            self.drives.append({"rst_n": 1})
        return self.drives[cycle]

    @property
    def end(self):
        return len(self.drives)

    def reset(self, length, start=None):
        """Holds rst_n low from start on, and gives the first cycle whose inputs are taken."""
        start = self.end if start is None else start
        for cycle in range(start, start + length):
            self.at(cycle)["rst_n"] = 0
        return start + length + RESET_DELAY

    def idle(self, length):
        self.at(self.end + length - 1)
        return self.end

    def vertex(self, cycle, coordinates, chosen, index, bank):
        x, y, z, w = coordinates
        for word, data in ((0, (w << 32) | x), (1, (z << 32) | y)):
            drive = self.at(cycle + word)
            if drive.get("in_valid"):
                raise DriveError("%s: operand port busy in cycle %d" % (self.name, cycle + word))
            drive.update(in_valid=1, in_word=word, in_set=chosen, in_index=index, in_bank=bank, in_data=data)
        return cycle + 2

    def load(self, cycle, chosen, select, data):
        drive = self.at(cycle)
        if drive.get("k_valid"):
            raise DriveError("%s: constant port busy in cycle %d" % (self.name, cycle))
        drive.update(k_valid=1, k_set=chosen, k_select=select, k_data=data)
        return cycle + 1

    def triangle(self, cycle, tri, count, bank, number):
        drive = self.at(cycle)
        if drive.get("tri_valid"):
            raise DriveError("%s: triangle port busy in cycle %d" % (self.name, cycle))
        drive.update(tri_valid=1, tri_index=mvr.pack_triangle(tri), tri_count=count, tri_bank=bank,
                     tri_number=number)
        return cycle + 1

    def write(self, cycle, slot, bank, index, code):
        if slot == self.self_slot:
            raise DriveError("%s: slot %d is the tile's own" % (self.name, slot))
        drive = self.at(cycle)
        if drive.get("oc%d_valid" % slot):
            raise DriveError("%s: slot %d busy in cycle %d" % (self.name, slot, cycle))
        drive.update({"oc%d_valid" % slot: 1, "oc%d_bank" % slot: bank, "oc%d_index" % slot: index,
                      "oc%d_code" % slot: code})

    def other_slots(self):
        return [slot for slot in range(self.slots) if slot != self.self_slot]

    def fill_table(self, cycle, codes):
        """Write codes[bank][index] for all 128 entries over the other slots."""
        entries = [(bank, index) for bank in range(2) for index in range(64)]
        slots = self.other_slots()
        while entries:
            for slot in slots:
                if entries:
                    bank, index = entries.pop(0)
                    self.write(cycle, slot, bank, index, codes[bank][index])
            cycle += 1
        return cycle

    def own_result_cycle(self, word1_cycle):
        return word1_cycle + self.latency + 1

    # encoding

    def junk_fields(self, drive):
        bits = self.random.getrandbits
        fields = {}
        if not drive.get("in_valid"):
            fields.update(in_word=bits(1), in_set=bits(1), in_index=bits(6), in_bank=bits(1), in_data=bits(64))
        if not drive.get("k_valid"):
            fields.update(k_set=bits(1), k_select=bits(2), k_data=bits(32))
        if not drive.get("tri_valid"):
            fields.update(tri_index=bits(18), tri_number=bits(7), tri_count=bits(7), tri_bank=bits(1))
        for slot in self.other_slots():
            if not drive.get("oc%d_valid" % slot):
                fields.update({"oc%d_bank" % slot: bits(1), "oc%d_index" % slot: bits(6),
                               "oc%d_code" % slot: bits(7)})
        return fields

    def encode_drive(self, drive):
        fields = self.junk_fields(drive)
        fields.update(drive)
        word = 0
        for name, value in fields.items():
            if name.startswith("oc"):
                slot = int(name[2])
                kind = name[4:]
                low = SLOT_BASE + SLOT_STRIDE * slot + {"valid": 0, "bank": 1, "index": 2, "code": 8}[kind]
                word |= value << low
            else:
                word |= pack({name: value}, IN_FIELDS)
        return word

    def simulate(self):
        sim = TileSim(self.latency, self.slots, self.self_slot)
        for drive in self.drives:
            try:
                sim.step(drive)
            except DriveError as error:
                raise DriveError("%s: %s" % (self.name, error))
        return sim

    def write_files(self, directory):
        if self.drives[0].get("rst_n", 1):
            raise DriveError("%s: the case must open with a reset" % self.name)
        if any(not drive.get("rst_n", 1) for drive in self.drives[-RESET_DELAY:]):
            raise DriveError("%s: a reset in the last cycles would act after the case" % self.name)
        sim = self.simulate()
        count = len(self.drives)
        if count >= MAX_CYCLES:
            raise DriveError("%s: %d cycles, over %d" % (self.name, count, MAX_CYCLES))
        header = MAGIC | (count << 16) | (self.latency << 32) | (self.slots << 40) | (self.self_slot << 48)
        banner = "// generated by model/gen_tile_cases.py, do not edit\n"
        in_path = os.path.join(directory, "tile_%s_in.hex" % self.name)
        out_path = os.path.join(directory, "tile_%s_out.hex" % self.name)
        with open(in_path, "w") as stream:
            stream.write(banner)
            stream.write("%064x\n" % header)
            for drive in self.drives:
                stream.write("%064x\n" % self.encode_drive(drive))
        with open(out_path, "w") as stream:
            stream.write(banner)
            stream.write("%032x\n" % header)
            for expected in sim.expected:
                stream.write("%032x\n" % pack(expected, OUT_FIELDS))
        summary = {
            "cycles": count,
            "words": sum(1 for item in sim.expected if item["vtx_valid"]),
            "outcodes": sum(1 for item in sim.expected if item["oc_valid"]),
            "triangles": sum(1 for item in sim.expected if item["tri_valid"]),
            "kept": sum(1 for item in sim.expected if item["tri_valid"] and item["tri_keep"]),
        }
        return summary


# vertex scheduling

class Scheduler:
    """Issues vertex jobs, each with its own constants, alternating the two sets.

    A set is loaded only when no word in flight uses it, and its first word
    follows the last load by the two cycles that the tile needs.
    """

    def __init__(self, case, start, gap=None):
        self.case = case
        self.in_cursor = start
        self.k_cursor = start
        self.last_use = [-1000, -1000]
        self.next_set = 0
        self.gap = gap
        self.index = 0
        self.bank = 0

    def job(self, constants, vertices, selects=(0, 1, 2, 3), chosen=None, indices=None, banks=None):
        case = self.case
        latency = case.latency
        if chosen is None:
            chosen = self.next_set
            self.next_set ^= 1
        if constants is not None and selects:
            cycle = max(self.k_cursor, self.last_use[chosen] + latency + 2)
            for select in selects:
                case.load(cycle, chosen, select, constants[select])
                cycle += 1
            self.k_cursor = cycle
            self.in_cursor = max(self.in_cursor, cycle + 1)
        issued = []
        for number, coordinates in enumerate(vertices):
            if self.gap:
                self.in_cursor += self.gap(case.random)
            index = indices[number] if indices else self.index
            bank = banks[number] if banks else self.bank
            case.vertex(self.in_cursor, coordinates, chosen, index, bank)
            issued.append((self.in_cursor, index, bank))
            self.in_cursor += 2
            self.index = (self.index + 1) % 64
            if self.index == 0:
                self.bank ^= 1
        self.last_use[chosen] = self.in_cursor - 1
        return issued


# operand values

def random_float(generator, low, high):
    return bits_of(generator.uniform(low, high))


def scene_vertex(generator):
    """A clip-space vertex near the view volume."""
    w = generator.uniform(0.05, 50.0)
    if generator.random() < 0.1:
        w = -w
    return tuple(bits_of(value) for value in (
        w * generator.uniform(-1.6, 1.6), w * generator.uniform(-1.6, 1.6),
        w * generator.uniform(-1.3, 1.3), w))


def scene_constants(generator):
    return (random_float(generator, 0.25, 4.0), random_float(generator, -1.0, 1.0),
            random_float(generator, 0.25, 4.0), random_float(generator, -1.0, 1.0))


EXPONENTS = [0, 0, 1, 2, 23, 24, 25, 60, 100, 103, 104, 126, 127, 128, 150, 151, 200, 253, 254, 255, 255]


def odd_float(generator):
    exponent = generator.choice(EXPONENTS) if generator.random() < 0.6 else generator.randrange(256)
    fraction = generator.choice([0, 1, 0x7FFFFF, 0x400000, 0x7FFFFE, generator.getrandbits(23),
                                 generator.getrandbits(23), generator.getrandbits(3)])
    return (generator.getrandbits(1) << 31) | (exponent << 23) | fraction


def odd_vertex(generator):
    return tuple(odd_float(generator) if generator.random() < 0.5 else value
                 for value in scene_vertex(generator))


def odd_constants(generator):
    return tuple(odd_float(generator) if generator.random() < 0.4 else value
                 for value in scene_constants(generator))


def near_cancel(generator):
    """Constants and a vertex whose two products nearly cancel or tie."""
    a = (generator.randrange(110, 140) << 23) | generator.getrandbits(23)
    s = (generator.randrange(110, 140) << 23) | generator.getrandbits(23)
    w = a ^ generator.choice([0, 1, 2, 3, 1 << 20])
    o = s ^ 0x80000000 ^ generator.choice([0, 1, 2, 1 << 22])
    b = (generator.randrange(110, 140) << 23) | generator.getrandbits(23)
    t = b ^ 0x80000000 ^ generator.choice([0, 1])
    return (s, o, t, generator.getrandbits(32) & 0x807FFFFF | 0x3F000000), (a, b, a, w)


# directed operand cases: (s, a, o, w) for one transform

TRANSFORM_CASES = [
    (ONE, ONE, 0, ONE),
    (0x3F7FFFFF, 0x00800000, 0, ONE),
    (ONE, MAX, ONE, 0x73800000),
    (ONE, ONE, MINUS_ONE, ONE),
    (MINUS_ONE, ONE, ONE, ONE),
    (0x80000000, ONE, 0x80000000, ONE),
    (MINUS_ONE, 0, ONE, 0x80000000),
    (0x80000000, ONE, 0, ONE),
    (ONE, ONE, ONE, 0x33800000),
    (ONE, 0x3F800001, ONE, 0x33800000),
    (0x3F800001, 0x3F800001, ONE, 0x33800000),
    (ONE, ONE, 0x33800001, ONE),
    (MINUS_ONE, ONE, 0xB3800000, ONE),
    (MINUS_ONE, 0x3F800001, 0xB3800000, ONE),
    (ONE, 0x3F800003, ONE, 0x33800000),
    (ONE, 0x3F800003, ONE, 0x33FFFFFF),
    (0x3F800001, 0x3F800001, 0xBF800002, ONE),
    (ONE, 0x71800000, MINUS_ONE, 0x0D800000),
    (ONE, 0x71800000, ONE, 0x0D800000),
    (ONE, 0x4B800000, ONE, ONE),
    (ONE, 0x4B800001, ONE, ONE),
    (ONE, 0x4B800001, 0x3F000000, ONE),
    (ONE, 0x4B7FFFFF, 0x3F000000, ONE),
    (0x5F000000, 0x5F000000, 0xDF000000, 0x5F000000),
    (0x7E800000, 0x40000000, 0, ONE),
    (0x7F000000, 0x3FFFFFFF, 0x73000000, ONE),
    (0x7F000000, 0x3FFFFFFE, 0x73000000, ONE),
    (MAX, TWO, 0, ONE),
    (MAX, 0xC0000000, 0, ONE),
    (MAX, ONE, MAX, ONE),
    (MAX, ONE, 0xF3000000, ONE),
    (ONE, 0x00800000, 0xB2800000, 0x00800000),
    (ONE, 0x00800000, 0xB3000000, 0x00800000),
    (ONE, 0x00800000, 0xB3800000, 0x00800000),
    (MINUS_ONE, 0x00800000, 0x33800000, 0x00800000),
    (0x3F000000, 0x01000000, 0, ONE),
    (0x3F000000, 0x00800000, 0, ONE),
    (0x3F000000, 0x00800001, 0, ONE),
    (0x3F7FFFFF, 0x00800001, 0, ONE),
    (0x3F000000, 0x00FFFFFF, 0, ONE),
    (0x1F800000, 0x1F800000, 0x1F800000, 0x1F800000),
    (0x20000000, 0x20000000, 0, ONE),
    (0x00400000, ONE, 0, ONE),
    (0, ONE, 0x80800000, 0x00800000),
    (ONE, 0, 0x00800000, 0x80800000),
    (0x80000000, ONE, 0x00800000, 0x00800000),
    (0x00800000, 0x80800000, 0, ONE),
    (0x00800000, 0x00800000, 0x80000000, ONE),
    (0x00800000, 0x00800000, 0x80800000, 0x00800001),
    (0x80800000, 0x01000000, 0x00800000, 0x00800000),
    (ONE, 0x807FFFFF, ONE, ONE),
    (0x00000001, 0x7F000000, ONE, 0x00000001),
    (ONE, ONE, 0x80000001, ONE),
    (NAN, ONE, 0, ONE),
    (ONE, 0xFFC00001, 0, ONE),
    (ONE, ONE, 0x7F800001, ONE),
    (ONE, ONE, 0, NAN),
    (INF, ONE, 0, ONE),
    (ONE, MINUS_INF, 0, ONE),
    (ONE, ONE, INF, ONE),
    (ONE, ONE, ONE, MINUS_INF),
    (INF, 0, ONE, ONE),
    (0, INF, ONE, ONE),
    (ONE, ONE, 0x00000001, INF),
    (ONE, ONE, INF, 0x80000000),
    (INF, ONE, MINUS_INF, ONE),
    (INF, ONE, INF, ONE),
    (INF, ONE, MAX, MAX),
    (MINUS_INF, MINUS_ONE, ONE, ONE),
    (0x4B000000, 0x4B000000, 0xCB000000, 0x4B000001),
    (0x45800001, 0x45800001, 0xCB000000, 0x40800000),
    (0x3F800001, 0x3F800001, 0xBF800000, ONE),
    (0x3FFFFFFF, 0x3FFFFFFF, 0xC07FFFFE, ONE),
    (0x3FFFFFFF, 0x3FFFFFFF, 0xC07FFFFF, ONE),
    (0x3FAAAAAB, 0x40400000, MINUS_ONE, ONE),
    (0x2F800000, ONE, ONE, ONE),
    (0x27800000, ONE, ONE, ONE),
    (ONE, ONE, 0x27800000, MINUS_ONE),
    (0x4F800000, 0x4F800000, ONE, ONE),
    (0x4F800000, 0x4F800000, 0x5F800000, 0xBF800000),
]


# odd factors f1 * f2 = 2^k + 1, both below 2^24: a product of two significands
# with a set bit k places below its leading bit and nothing between
TWO_BIT_PRODUCTS = [
    (24, 257, 65281), (25, 11, 3050403), (26, 5, 13421773), (27, 19, 7064091), (28, 17, 15790321),
    (29, 59, 9099507), (30, 1321, 812825), (32, 641, 6700417), (33, 683, 12576771),
    (34, 26317, 652805), (35, 86171, 398739), (36, 38737, 1774001), (38, 523265, 525313),
    (42, 1632737, 2693665), (46, 8384513, 8392705),
]


def lost_low_products():
    """Factor pairs whose product is 2^k plus a few bits more than 25 places further down."""
    pairs = []
    for k, first, second in TWO_BIT_PRODUCTS:
        assert first * second == (1 << k) + 1
        pairs.append((k, first, second))
    for first in range(257, 512, 2):
        second = (1 << 32) // first + 1
        if (first * second) - (1 << 32) < 1 << 7 and len(pairs) < len(TWO_BIT_PRODUCTS) + 4:
            pairs.append((32, first, second))
    return pairs


def exact_bits(value):
    """Pattern of a Fraction that FP32 holds exactly."""
    from fractions import Fraction
    value = Fraction(value)
    sign = 0
    if value < 0:
        sign = mvr.SIGN
        value = -value
    exponent = 0
    while value >= 2:
        value /= 2
        exponent += 1
    while value < 1:
        value *= 2
        exponent -= 1
    fraction = value - 1
    scaled = fraction * (1 << 23)
    if scaled.denominator != 1 or not -126 <= exponent <= 127:
        raise ValueError("not exact in FP32")
    return sign | ((exponent + 127) << 23) | int(scaled)


def sticky_cases():
    """Sums whose rounding rests on bits of the smaller product far below the larger one."""
    from fractions import Fraction
    cases = []

    def add(small, large, small_first, tag):
        if small_first:
            sx, x = small
            ox, w = large
        else:
            sx, x = large
            ox, w = small
        cases.append(((sx, ox, ONE, 0), (x, 0x3E800000 ^ (tag << 2), 0, w)))

    # the top bit of the smaller product lands on the rounding bit of a sum near 1.0
    # and the rest lies beyond every guard bit
    for k, first, second in lost_low_products():
        for offset, large_operand in ((0, ONE), (1, 0x3F800001), (-1, 0x3F800001)):
            for negative in (False, True):
                for small_first in (True, False):
                    for factors in ((first, second), (second, first)):
                        if offset and factors[0] == second:
                            continue
                        place = -24 - k + offset - (1 if negative else 0)
                        scale = 1 << (factors[0].bit_length() - 1)
                        left = Fraction(factors[0], scale)
                        right = Fraction(factors[1] * scale) * Fraction(2) ** place
                        small = (exact_bits(-left if negative else left), exact_bits(right))
                        add(small, (ONE, large_operand), small_first, k)

    # (1 + 2^-p)(1 + 2^-q) plus (2^j - 1) 2^-(p+q) is an exact tie, so no sticky bit may be set
    for j in range(9, 22):
        for q in (23, 20):
            p = j + 24 - q
            if p >= q:
                continue
            pattern = (1 << j) - 1
            splits = [(pattern, 1)]
            for divisor in range(3, 1 << 12, 2):
                if pattern % divisor == 0 and pattern // divisor > 1:
                    splits.append((divisor, pattern // divisor))
                    break
            for first, second in splits:
                for negative in (False, True):
                    for small_first in (True, False):
                        sign = -1 if negative else 1
                        large = (exact_bits(sign * (1 + Fraction(1, 1 << p))), exact_bits(1 + Fraction(1, 1 << q)))
                        scale = 1 << (first.bit_length() - 1)
                        small = (exact_bits(sign * Fraction(first, scale)),
                                 exact_bits(Fraction(second * scale, 1 << (p + q))))
                        add(small, large, small_first, j)
    return cases


def cancellation_cases():
    """Differences of products that cancel to every depth from 1 to 46 bits."""
    from fractions import Fraction
    cases = []
    for depth in range(1, 47):
        k = depth // 2
        if depth % 2 == 0:
            # (1 + 2^-k)^2 - (1 + 2^-(k-1)) = 2^-2k
            first = (1 + Fraction(1, 1 << k), 1 + Fraction(1, 1 << k))
            second = 1 + Fraction(2, 1 << k)
        else:
            # (1 + 2^-k)(1 + 2^-(k+1)) - (1 + 3 2^-(k+1)) = 2^-(2k+1)
            first = (1 + Fraction(1, 1 << k), 1 + Fraction(1, 1 << (k + 1)))
            second = 1 + Fraction(3, 1 << (k + 1))
        if k == 0 or second >= 2:
            continue
        for negative in (False, True):
            for product_first in (True, False):
                sign = -1 if negative else 1
                pair = (exact_bits(sign * first[0]), exact_bits(first[1]))
                other = (exact_bits(-sign * second), ONE)
                if product_first:
                    (sx, x), (ox, w) = pair, other
                else:
                    (sx, x), (ox, w) = other, pair
                cases.append(((sx, ox, ONE, 0), (x, exact_bits(Fraction(depth, 8)), 0, w)))
    return cases


def far_alignment_cases(generator):
    """Sums with the smaller product 32 to 48 places below the larger, a few units from halfway.

    The larger product (1 + 2^-23)(1 + t 2^-23) has t as its bits below the round bit. The
    shifted smaller product leaves the sum on the same side of halfway, and any bit of it that
    the alignment fails to clear moves the sum across.
    """
    cases = []
    for distance in range(32, 49):
        for subtract in (False, True):
            while True:
                small_left = 0x800000 | generator.getrandbits(23)
                small_right = 0x800000 | generator.getrandbits(23)
                small = small_left * small_right
                if small >> 16 & 1:
                    break
            gap = small // (1 << distance) + 1
            tail = (1 << 22) + gap if subtract else (1 << 22) - gap
            exponent_sum = 2 * 127 - distance
            left_exponent = generator.randrange(max(1, exponent_sum - 254), min(254, exponent_sum - 1) + 1)
            offset = (subtract << 31) | (left_exponent << 23) | (small_left & 0x7FFFFF)
            w = ((exponent_sum - left_exponent) << 23) | (small_right & 0x7FFFFF)
            cases.append(((0x3F800001, offset, ONE, 0), (0x3F800000 | tail, 0x3E800000, 0, w)))
    return cases


def build_arith(latency, slots):
    case = Case("arith", latency, slots, self_slot=0, seed=11)
    generator = case.random
    schedule = Scheduler(case, case.end + 2)

    # every directed case on x', and on y' with w shared
    for number, (s, a, o, w) in enumerate(TRANSFORM_CASES):
        partner = TRANSFORM_CASES[(number * 7 + 3) % len(TRANSFORM_CASES)]
        constants = (s, o, partner[0], o)
        vertex = (a, partner[1], 0x3F000000 ^ (number << 3), w)
        schedule.job(constants, [vertex])
        constants = (partner[0], partner[2], s, o)
        vertex = (partner[1], a, 0xBE800000, w)
        schedule.job(constants, [vertex])

    # rounding decided by sticky bits of the smaller product, cancellation to every depth and far
    # alignment next to halfway, all with sy = 1 and oy = 0, so that only sx and ox are loaded after
    # the first two
    directed = sticky_cases() + cancellation_cases() + far_alignment_cases(generator)
    for number, (constants, vertex) in enumerate(directed):
        schedule.job(constants, [vertex], selects=(0, 1, 2, 3) if number < 2 else (0, 1))

    # near cancellation and ties, several vertices a set
    for _ in range(60):
        constants, vertex = near_cancel(generator)
        extra = [near_cancel(generator)[1] for _ in range(generator.randrange(0, 3))]
        schedule.job(constants, [vertex] + extra)

    # odd exponents and specials everywhere
    for _ in range(90):
        schedule.job(odd_constants(generator), [odd_vertex(generator) for _ in range(generator.randrange(1, 5))])

    case.idle(latency + 2)
    return case


def build_planes(latency, slots):
    case = Case("planes", latency, slots, self_slot=1, seed=12)
    generator = case.random
    schedule = Scheduler(case, case.end + 1)

    w = 0x40000000
    minus_w = w ^ mvr.SIGN
    above = 0x40000001
    below = above ^ mvr.SIGN
    vertices = [
        (0, 0, 0, w),
        (below, 0, 0, w), (above, 0, 0, w),
        (0, below, 0, w), (0, above, 0, w),
        (0, 0, below, w), (0, 0, above, w),
        (minus_w, minus_w, minus_w, w), (w, w, w, w),
        (below, below, below, w), (above, above, above, w),
        (0, 0, 0x80000001, 0), (0, 0, 0x00000001, 0x80000000), (0, 0, 0, 0),
        (0x00000001, 0x80000001, 0x00000001, 0x00000001),
        (0x80000001, 0, 0x80000001, 0x807FFFFF),
        (0, 0, 0, MINUS_ONE), (ONE, ONE, ONE, MINUS_ONE), (MINUS_ONE, MINUS_ONE, MINUS_ONE, MINUS_ONE),
        (TWO, 0, 0, MINUS_ONE), (0xC0000000, 0, 0, MINUS_ONE),
        (INF, 0, 0, ONE), (0, MINUS_INF, 0, ONE), (0, 0, INF, ONE), (0, 0, 0, INF),
        (NAN, 0, 0, ONE), (0, 0xFFC00000, 0, ONE), (0, 0, 0x7F800001, ONE), (0, 0, 0, NAN),
        (0, 0, 0, MINUS_INF), (MAX, MAX, 0, ONE), (0, 0, MAX, MAX), (0, 0, 0xFF7FFFFF, MAX),
        (MAX, 0, 0, 0x3F000000), (0x80000000, 0x80000000, 0x80000000, 0x80000000),
        (0xC0000000, 0xC0000000, 0x40000001, w), (0x40000001, 0xC0000001, 0xC0000001, w),
    ]

    # identity, so x' = x and y' = y
    schedule.job(IDENTITY, vertices)

    # NaN w and z with one fraction bit each, so that every bit of the NaN tests counts
    lone_bit_nans = []
    for bit in range(23):
        for sign in (0, mvr.SIGN):
            nan = sign | INF | (1 << bit)
            lone_bit_nans.append((MINUS_ONE, ONE, MINUS_ONE, nan))
            lone_bit_nans.append((ONE, MINUS_ONE, ONE, nan))
            lone_bit_nans.append((0, 0, nan, ONE))
    schedule.job(IDENTITY, lone_bit_nans)

    # overflow into infinity poisons through x' and y'
    schedule.job((MAX, MAX, MAX, MAX), [(MAX, MAX, 0, ONE), (ONE, MINUS_ONE, 0, MAX), (0, 0, 0, 0)])

    # a scale of 2 and offsets of +-1 move each plane
    schedule.job((TWO, ONE, TWO, MINUS_ONE), vertices)
    schedule.job((0x3F000000, 0xBF000000, 0xBF000000, 0x3F000000), vertices)

    # every plane bit alone, and pairs, from a scaled view
    for bit in range(6):
        for sign in (1, -1):
            picked = []
            for _ in range(4):
                scale = generator.uniform(1.05, 3.0) * sign
                coordinates = [generator.uniform(-0.9, 0.9) for _ in range(3)]
                coordinates[bit // 2] = scale if bit % 2 else -scale
                wv = generator.uniform(0.5, 8.0)
                picked.append(tuple(bits_of(value * wv) for value in coordinates) + (bits_of(wv),))
            schedule.job(IDENTITY if bit >= 4 or sign > 0 else (TWO, 0, TWO, 0), picked)

    for _ in range(40):
        schedule.job(scene_constants(generator), [scene_vertex(generator) for _ in range(6)])

    case.idle(latency + 2)
    return case


def random_codes(generator, poison_rate=0.1):
    code = 0
    for bit in range(6):
        if generator.random() < 0.25:
            code |= 1 << bit
    if generator.random() < poison_rate:
        code |= mvr.POISON
    return code


def build_triangles(latency, slots):
    case = Case("triangles", latency, slots, self_slot=2 % slots, seed=13)
    generator = case.random
    others = case.other_slots()

    # bank 0 and bank 1 hold different codes at every entry
    codes = [[0] * 64, [0] * 64]
    for index in range(64):
        codes[0][index] = 1 << (index % 6) if index < 48 else (0x40 if index % 4 == 0 else 0)
        codes[1][index] = (0x3F ^ (1 << (index % 6))) if index < 48 else (0x40 if index % 4 == 2 else 0)
    codes[1][63] = 0
    codes[0][62] = 0
    cycle = case.fill_table(case.end, codes)
    cycle += 1

    number = 0

    def tri(tri_indices, count, bank):
        nonlocal cycle, number
        case.triangle(cycle, tri_indices, count, bank, number % 128)
        number += 37
        cycle += 1

    # kept, shared plane, poison, count rule, both banks
    for bank in range(2):
        for tri_indices in [(0, 1, 2), (0, 6, 12), (1, 7, 13), (5, 11, 17), (0, 1, 6), (48, 49, 50),
                            (48, 1, 2), (49, 50, 51), (50, 51, 53), (52, 53, 54), (62, 63, 49),
                            (63, 63, 63), (62, 62, 62), (0, 0, 0), (2, 3, 4), (3, 4, 5), (24, 31, 38)]:
            for count in (64, max(tri_indices) + 1, max(tri_indices), 0, 1):
                tri(tri_indices, count, bank)
    for position in range(3):
        for count in (5, 6, 7):
            indices = [1, 2, 3]
            indices[position] = 6
            tri(tuple(indices), count, 0)
            tri(tuple(indices), count, 1)

    # a rewrite in cycle u is seen from u + 1 and not in u, on every other slot
    table = [list(codes[0]), list(codes[1])]
    for slot in others:
        for bank in range(2):
            for new_code in (0x00, 0x01, 0x40, 0x3F):
                index = generator.randrange(64)
                cycle += generator.randrange(0, 3)
                case.write(cycle, slot, bank, index, new_code)
                partners = (index ^ 1, index ^ 2)
                lookup = (index, partners[0], partners[1])
                case.triangle(cycle, lookup, 64, bank, number % 128)
                case.triangle(cycle + 1, lookup, 64, bank, (number + 1) % 128)
                case.triangle(cycle + 2, (partners[0], index, partners[1]), index + 1, bank, (number + 2) % 128)
                number += 3
                table[bank][index] = new_code
                cycle += 3

    # several slots writing at once, each seen the next cycle
    for _ in range(24):
        bank = generator.getrandbits(1)
        chosen = generator.sample(range(64), len(others))
        for slot, index in zip(others, chosen):
            case.write(cycle, slot, bank, index, random_codes(generator))
        lookup = tuple((chosen * 3)[:3])
        case.triangle(cycle, lookup, 64, bank, number % 128)
        case.triangle(cycle + 1, lookup, 64, bank, (number + 1) % 128)
        number += 2
        cycle += 2

    # own outcodes loop back through the tile's own slot
    schedule = Scheduler(case, cycle + 1)
    inside = (0, 0, 0, ONE)
    left = (0xC0000000, 0, 0, ONE)
    right = (TWO, 0, 0, ONE)
    poisoned = (0, NAN, 0, ONE)
    for bank in range(2):
        issued = schedule.job(IDENTITY, [left, right, inside, poisoned, left, left],
                              indices=[10, 11, 12, 13, 14, 15], banks=[bank] * 6)
        lands = [case.own_result_cycle(start + 1) for start, _, _ in issued]
        # in the landing cycle the old entry is read, one cycle later the new one
        for offset, land in enumerate(lands):
            index = 10 + offset
            case.triangle(land, (index, 14, 15), 64, bank, offset)
            case.triangle(land + 1, (index, 14, 15), 64, bank, offset + 8)
        after = lands[-1] + 2
        for count in (16, 15, 12):
            for tri_indices in [(10, 11, 12), (10, 14, 15), (10, 11, 13), (12, 12, 12), (11, 12, 11)]:
                case.triangle(after, tri_indices, count, bank, after % 128)
                after += 1
        schedule.in_cursor = max(schedule.in_cursor, after + 1)
        schedule.k_cursor = max(schedule.k_cursor, after + 1)

    # back to back lookups on alternating banks, with mixed counts
    cycle = case.end + 1
    for step in range(400):
        bank = step & 1
        count = generator.choice([0, 1, 3, 17, 40, 63, 64, 64, 64])
        tri_indices = tuple(generator.randrange(64) if generator.random() < 0.2 else
                            generator.randrange(max(count, 1)) for _ in range(3))
        case.triangle(cycle, tri_indices, count, bank, generator.randrange(128))
        if generator.random() < 0.5:
            slot = generator.choice(others)
            case.write(cycle, slot, generator.getrandbits(1), generator.randrange(64), random_codes(generator, 0.05))
        cycle += 1

    case.idle(latency + 2)
    return case


def build_constants(latency, slots):
    case = Case("constants", latency, slots, self_slot=3 % slots, seed=14)
    generator = case.random
    schedule = Scheduler(case, case.end)

    # reset values in both sets
    probe = [(ONE, TWO, 0x40400000, 0x40800000), (0xC0000000, 0x3F000000, 0, 0x40A00000),
             (0x80000000, 0x80000000, 0x80000000, MINUS_ONE)]
    schedule.job(None, probe, chosen=0)
    schedule.job(None, probe, chosen=1)

    # each constant alone, in each set, used two cycles after the load
    values = {0: 0x40400000, 1: 0x3F000000, 2: 0xC0A00000, 3: 0xBE800000}
    for chosen in (0, 1):
        for select in range(4):
            constants = [0] * 4
            constants[select] = values[select] ^ (chosen << 22)
            schedule.job(constants, probe, selects=(select,), chosen=chosen)
    schedule.job(None, probe, chosen=0)
    schedule.job(None, probe, chosen=1)

    # loads into one set while the other is in use, every cycle
    for _ in range(30):
        schedule.job(scene_constants(generator), [scene_vertex(generator) for _ in range(generator.randrange(1, 7))])

    # alternate sets vertex by vertex
    cycle = schedule.in_cursor + latency + 2
    sets = [scene_constants(generator), scene_constants(generator)]
    for chosen in (0, 1):
        for select in range(4):
            case.load(cycle, chosen, select, sets[chosen][select])
            cycle += 1
    cycle += 1
    for step in range(40):
        case.vertex(cycle, scene_vertex(generator), step % 3 % 2, step, 1)
        cycle += 2 + (step % 4 == 3)

    # the same value loaded twice, and a load to a set nobody uses
    schedule.in_cursor = cycle + latency + 2
    schedule.k_cursor = schedule.in_cursor
    schedule.last_use = [cycle, cycle]
    schedule.job(sets[1], [scene_vertex(generator)], chosen=1)
    schedule.job(sets[1], [scene_vertex(generator)], chosen=1)
    for _ in range(8):
        constants = scene_constants(generator)
        schedule.job(constants, [scene_vertex(generator) for _ in range(3)], chosen=0)
        schedule.job(constants, [], chosen=1)

    # a reset returns both sets to the identity
    cycle = schedule.in_cursor + latency + 2
    cycle = case.reset(3, cycle)
    schedule.in_cursor = cycle
    schedule.k_cursor = cycle
    schedule.last_use = [-1000, -1000]
    schedule.job(None, probe, chosen=1)
    schedule.job(None, probe, chosen=0)

    case.idle(latency + 2)
    return case


def build_reset(latency, slots):
    case = Case("reset", latency, slots, self_slot=0, seed=15)
    generator = case.random
    others = case.other_slots()

    codes = [[random_codes(generator, 0.0) for _ in range(64)] for _ in range(2)]
    cycle = case.fill_table(case.end, codes) + 1
    constants = [(TWO, ONE, 0x3F000000, MINUS_ONE), (0x40400000, 0xBF000000, 0x40800000, 0x3E800000)]
    probe = (TWO, 0x40400000, 0x3F000000, ONE)

    # entries that only the writes around a reset touch, each rewritten once with a new plane bit
    spare = [(0, index) for index in range(16, 64)] + [(1, index) for index in range(52, 64)]
    generator.shuffle(spare)

    def rewrite(cycle, slot, written):
        bank, index = spare.pop()
        case.write(cycle, slot, bank, index, codes[bank][index] ^ (1 << generator.randrange(6)))
        written.append((bank, index))

    # a reset of each length in mid traffic, with inputs offered while it lasts
    for length in (1, 2, 3, 16, 5, 1):
        for chosen in (0, 1):
            for select in range(4):
                cycle = case.load(cycle, chosen, select, constants[chosen][select])
        cycle += 1
        start = cycle + 2 * generator.randrange(latency // 2, latency + 3)
        while cycle < start:
            case.vertex(cycle, scene_vertex(generator), (cycle >> 1) & 1, 20 + ((cycle >> 1) & 31), 1)
            case.triangle(cycle, (0, 1, 2), 64, 0, cycle & 127)
            case.triangle(cycle + 1, (3, 4, 5), 64, 1, (cycle + 1) & 127)
            cycle += 2
        first = case.reset(length, start)
        release = first - RESET_DELAY
        written = []
        for offset in range(length):
            case.at(start + offset).update(
                in_valid=1, in_word=offset & 1, in_set=1, in_index=offset >> 1, in_bank=0,
                in_data=generator.getrandbits(64), tri_valid=1, tri_index=mvr.pack_triangle((0, 1, 2)),
                tri_count=64, tri_bank=0, tri_number=offset)
            rewrite(start + offset, others[offset % len(others)], written)
            # no load in the first reset cycle, which is taken while the traffic still uses both sets
            if offset:
                case.load(start + offset, offset & 1, offset % 4, constants[offset & 1][offset % 4] ^ 0x00400000)
        if length & 1:
            case.at(start + length - 1)["in_valid"] = 0

        # the two cycles after the release are dropped: a vertex, triangles, loads and outcodes
        case.vertex(release, scene_vertex(generator), 0, 12, 0)
        case.triangle(release, (0, 1, 2), 64, 0, 5)
        case.triangle(release + 1, (3, 4, 5), 64, 1, 6)
        case.load(release, 0, 0, 0x40E00000)
        case.load(release + 1, 0, 3, 0x3F000000)
        # after a one-cycle reset the release edge is not a reset edge, and the tile ports leave that outcode open
        if length > 1:
            rewrite(release, others[0], written)
        rewrite(release + 1, others[-1], written)

        # the first cycle taken: identity in set 0, a load into set 1, the table intact
        case.vertex(first, probe, 0, 9, 0)
        case.triangle(first, (0, 1, 2), 64, 0, 1)
        case.triangle(first + 1, (6, 7, 8), 64, 1, 2)
        case.load(first, 1, 0, 0x40800000)
        rewrite(first, others[0], written)
        case.vertex(first + 2, probe, 1, 9, 0)

        # each rewritten entry alone, so its plane bits show in the record
        cycle = first + 3
        for number, (bank, index) in enumerate(written):
            case.triangle(cycle, (index, index, index), 64, bank, (number + 16) & 127)
            cycle += 1
        cycle = max(cycle, first + latency + 8)

    # a one-cycle reset at every stage of a vertex and a triangle in flight
    cycle += latency + 2
    for position in range(latency + 2):
        case.vertex(cycle, scene_vertex(generator), 0, 30, 1)
        case.triangle(cycle + 1, (0, 1, 2), 64, 0, 3)
        pin = cycle - 1 + position
        first = case.reset(1, pin)
        release = first - RESET_DELAY
        for dropped in (release, release + 1):
            if not case.at(dropped).get("tri_valid"):
                case.triangle(dropped, (3, 4, 5), 64, 1, 7)
        if not case.at(release).get("in_valid") and not case.at(release + 1).get("in_valid"):
            case.vertex(release, scene_vertex(generator), 1, 29, 1)
        case.vertex(first, probe, 1, 31, 1)
        case.triangle(first, (9, 10, 11), 64, 0, 4)
        cycle = first + latency + 4

    case.idle(latency + 2)
    return case


def build_stream(latency, slots):
    """Lockstep traffic as the top drives it: a vertex every two cycles and a triangle every cycle."""
    case = Case("stream", latency, slots, self_slot=1 % slots, seed=16)
    generator = case.random
    codes = [[random_codes(generator, 0.05) for _ in range(64)] for _ in range(2)]
    cycle = case.fill_table(case.end, codes) + 1
    schedule = Scheduler(case, cycle)

    # per meshlet m: this slot's vertices, the others' outcodes two cycles apart
    meshlet_start = cycle + 8
    for meshlet in range(12):
        bank = meshlet & 1
        vertex_count = generator.choice([64, 64, 61, 33, 8, 1])
        mine = [index for index in range(vertex_count) if index % slots == case.self_slot]
        constants = scene_constants(generator)
        schedule.in_cursor = max(schedule.in_cursor, meshlet_start)
        issued = schedule.job(constants, [scene_vertex(generator) for _ in mine], indices=mine, banks=[bank] * len(mine))
        beat_start = issued[0][0] if issued else schedule.in_cursor
        for index in range(vertex_count):
            if index % slots == case.self_slot:
                continue
            slot = index % slots
            land = beat_start + 2 * (index // slots) + latency + 2
            case.write(land, slot, bank, index, random_codes(generator, 0.05))
        last_land = beat_start + 2 * ((vertex_count + slots - 1) // slots) + latency + 2
        # triangles of meshlet m-1 run on bank m-1 meanwhile, one a cycle
        if meshlet:
            previous_count = previous_vertices
            for number in range(generator.choice([126, 126, 90, 5])):
                tri_indices = tuple(generator.randrange(64 if generator.random() < 0.05 else max(previous_count, 1))
                                    for _ in range(3))
                case.triangle(beat_start + number, tri_indices, previous_count, bank ^ 1, number)
        previous_vertices = vertex_count
        meshlet_start = max(schedule.in_cursor, beat_start + 128, last_land + 1)
    case.idle(latency + 2)
    return case


def build_random(latency, slots, seed):
    case = Case("random%d" % seed, latency, slots, self_slot=(seed + 1) % slots, seed=100 + seed)
    generator = case.random
    others = case.other_slots()
    codes = [[random_codes(generator) for _ in range(64)] for _ in range(2)]
    cycle = case.fill_table(case.end, codes) + 1

    # vertices, loads and resets first
    schedule = Scheduler(case, cycle, gap=lambda rng: rng.choice([0, 0, 0, 0, 1, 2, 5]))
    while schedule.in_cursor < 5200:
        kind = generator.random()
        if kind < 0.3:
            constants, vertex = near_cancel(generator)
            schedule.job(constants, [vertex])
        elif kind < 0.6:
            schedule.job(odd_constants(generator), [odd_vertex(generator) for _ in range(generator.randrange(1, 6))])
        elif kind < 0.97:
            schedule.job(scene_constants(generator), [scene_vertex(generator) for _ in range(generator.randrange(1, 9))],
                         selects=tuple(generator.sample(range(4), generator.randrange(1, 5))))
        else:
            start = max(schedule.in_cursor, schedule.k_cursor) + generator.randrange(0, latency)
            length = generator.choice([1, 2, 16])
            first = case.reset(length, start)
            # now and then a vertex and loads in the two dropped cycles after the release
            if generator.random() < 0.5:
                case.vertex(first - RESET_DELAY, scene_vertex(generator), generator.getrandbits(1),
                            generator.randrange(64), generator.getrandbits(1))
            schedule.in_cursor = first
            schedule.k_cursor = first - generator.choice([0, 0, 1, RESET_DELAY])

    # then triangles and the other slots' writes, cycle by cycle against the table
    sim = TileSim(latency, slots, case.self_slot)
    end = case.end + latency + 2
    for cycle in range(end):
        drive = case.at(cycle)
        if cycle > RESET_CYCLES + 50:
            own = sim.own_write_at(cycle)
            taken = {own[:2]} if own else set()
            for slot in others:
                if generator.random() < 0.35:
                    target = (generator.getrandbits(1), generator.randrange(64))
                    if target not in taken:
                        taken.add(target)
                        case.write(cycle, slot, target[0], target[1], random_codes(generator))
            if generator.random() < 0.8:
                bank = generator.getrandbits(1)
                table = sim.table[bank]
                known = [index for index in range(64) if table[index] is not None]
                count = generator.choice([64, 64, 64, 0, 1, generator.randrange(65)])
                tri_indices = tuple(generator.choice(known) for _ in range(3))
                case.triangle(cycle, tri_indices, count, bank, generator.randrange(128))
        sim.step(drive)
    return case


def build_all(latency, slots):
    return [
        build_arith(latency, slots),
        build_planes(latency, slots),
        build_triangles(latency, slots),
        build_constants(latency, slots),
        build_reset(latency, slots),
        build_stream(latency, slots),
        build_random(latency, slots, 1),
        build_random(latency, slots, 2),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    latency = package_parameter("TILE_LATENCY")
    slots = package_parameter("SLOTS")
    os.makedirs(arguments.out, exist_ok=True)
    try:
        cases = build_all(latency, slots)
        summaries = [case.write_files(arguments.out) for case in cases]
    except DriveError as error:
        sys.exit("gen_tile_cases: %s" % error)
    for case, summary in zip(cases, summaries):
        print("tile_%-10s %5d cycles %5d words %4d outcodes %5d triangles %5d kept" % (
            case.name, summary["cycles"], summary["words"], summary["outcodes"], summary["triangles"],
            summary["kept"]))


if __name__ == "__main__":
    main()
