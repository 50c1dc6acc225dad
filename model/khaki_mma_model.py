#!/usr/bin/env python3
"""Bit-exact reference model of Khaki-MMA and the writer of the testbench cases."""

import argparse
import os
import sys

ROWS = 16
COLS = 32
DEPTH = 256
SLOTS = 8
MASK32 = 0xFFFFFFFF

OP_LOAD = 1
OP_COMPUTE = 2
OP_UNLOAD = 3

REG_ID = 0x00
REG_CONTROL = 0x01
REG_BYPASS_LO = 0x02
REG_BYPASS_HI = 0x03
REG_INJECT = 0x04
REG_ERROR_LOG = 0x05
REG_STATUS = 0x06
REG_ACTIVE = 0x07
ID_VALUE = 0x4B4D0001

# Operand kinds
KIND_RANDOM = 0
KIND_MIN = 1
KIND_MAX = 2
KIND_SPARSE = 3
KIND_EXTREME = 4

ARMS = 3
HEADER_WORDS = 8 + ARMS
RECORD_WORDS = HEADER_WORDS + ROWS * COLS


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state & MASK32


def to_signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def operand_byte(state, kind):
    if kind == KIND_MIN:
        return 0x80
    if kind == KIND_MAX:
        return 0x7F
    if kind == KIND_SPARSE:
        return state & 0xFF if ((state >> 8) & 7) == 0 else 0
    if kind == KIND_EXTREME:
        return 0x80 if state & 1 else 0x7F
    return state & 0xFF


def make_operands(seed, kind, lanes):
    """Signed bytes [k][lane] for k = 0 to 255, drawn in k-major order."""
    state = seed & MASK32 or 1
    table = []
    for _ in range(DEPTH):
        word = []
        for _ in range(lanes):
            state = xorshift32(state)
            word.append(to_signed8(operand_byte(state, kind)))
        table.append(word)
    return table


def residue8(value):
    return value % 3


def tile_of(row, col):
    return (row // 4) * 4 + col // 8


def drain_order(position):
    """Order in which the collector checks a block's results.

    Column j of row i leaves the grid 63 - j + i cycles into the drain, and the
    collector lines the four rows of a tile row up on its last row, so results
    are checked by tile row plus 3, less column, and by row within a cycle.
    """
    row, col = position
    return (4 * (row // 4) + 3 - col, row)


def residue32(value):
    """Residue of a 32-bit two's-complement word as the collector forms it."""
    unsigned = value & MASK32
    sign = unsigned >> 31
    return (unsigned % 3 - sign) % 3


def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


def load_command(act_buf, act_done, act_addr, act_beats,
                 wgt_buf, wgt_done, wgt_addr, wgt_beats):
    return ((OP_LOAD << 60) | (act_buf << 59) | (act_done << 58)
            | ((act_addr & 0xFF) << 50) | ((act_beats & 0xFF) << 42)
            | (wgt_buf << 41) | (wgt_done << 40) | ((wgt_addr & 0xFF) << 32)
            | ((wgt_beats & 0x1FF) << 23))


def compute_command(act_buf, wgt_buf, k, slot, act_release, wgt_release):
    return ((OP_COMPUTE << 60) | (act_buf << 59) | (wgt_buf << 58)
            | (((k - 1) & 0xFF) << 50) | ((slot & 7) << 47)
            | (act_release << 46) | (wgt_release << 45))


def unload_command(slot):
    return (OP_UNLOAD << 60) | ((slot & 7) << 57)


def beat_order(act_beats, wgt_beats):
    """Beat types of one load: A, A, W while both remain, then the rest."""
    order = []
    act_left, wgt_left = act_beats, wgt_beats
    while act_left and wgt_left:
        for _ in range(2):
            if act_left and wgt_left:
                order.append('A')
                act_left -= 1
        if wgt_left:
            order.append('W')
            wgt_left -= 1
    order.extend('A' * act_left)
    order.extend('W' * wgt_left)
    return order


def load_beats(command, act_words, wgt_words):
    """Host side: the beats of one load, taken from whole-buffer images."""
    act_addr = (command >> 50) & 0xFF
    act_beats = (command >> 42) & 0xFF
    wgt_addr = (command >> 32) & 0xFF
    wgt_beats = (command >> 23) & 0x1FF
    beats = []
    act_n = wgt_n = 0
    for kind in beat_order(act_beats, wgt_beats):
        if kind == 'A':
            low = act_words[(act_addr + 2 * act_n) % DEPTH]
            high = act_words[(act_addr + 2 * act_n + 1) % DEPTH]
            beats.append(low | (high << 128))
            act_n += 1
        else:
            beats.append(wgt_words[(wgt_addr + wgt_n) % DEPTH])
            wgt_n += 1
    return beats


class Engine:
    """Command and register level model: no timing, exact values."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.act = [[0] * DEPTH for _ in range(2)]
        self.wgt = [[0] * DEPTH for _ in range(2)]
        self.slots = [None] * SLOTS
        self.control = 0
        self.bypass = [0, 0]
        self.inject = 0
        self.armed = {}
        self.log_valid = 0
        self.log_row = 0
        self.log_col = 0
        self.log_count = 0
        self.active = 0

    # Command port

    def load(self, command, beats):
        act_buf = (command >> 59) & 1
        act_addr = (command >> 50) & 0xFF
        act_beats = (command >> 42) & 0xFF
        wgt_buf = (command >> 41) & 1
        wgt_addr = (command >> 32) & 0xFF
        wgt_beats = (command >> 23) & 0x1FF
        order = beat_order(act_beats, wgt_beats)
        if len(order) != len(beats):
            raise ValueError('load needs %d beats, got %d' % (len(order), len(beats)))
        act_n = wgt_n = 0
        for kind, beat in zip(order, beats):
            if kind == 'A':
                self.act[act_buf][(act_addr + 2 * act_n) % DEPTH] = beat & ((1 << 128) - 1)
                self.act[act_buf][(act_addr + 2 * act_n + 1) % DEPTH] = beat >> 128
                act_n += 1
            else:
                self.wgt[wgt_buf][(wgt_addr + wgt_n) % DEPTH] = beat
                wgt_n += 1

    def compute(self, command):
        act_buf = (command >> 59) & 1
        wgt_buf = (command >> 58) & 1
        k = ((command >> 50) & 0xFF) + 1
        slot = (command >> 47) & 7
        act_words = self.act[act_buf]
        wgt_words = self.wgt[wgt_buf]
        rows = [[to_signed8((act_words[kk] >> (8 * i)) & 0xFF) for kk in range(k)]
                for i in range(ROWS)]
        cols = [[to_signed8((wgt_words[kk] >> (8 * j)) & 0xFF) for kk in range(k)]
                for j in range(COLS)]
        block = [[0] * COLS for _ in range(ROWS)]
        mismatches = []
        for i in range(ROWS):
            a = rows[i]
            a_res = [residue8(x) for x in a]
            for j in range(COLS):
                w = cols[j]
                total = sum(x * y for x, y in zip(a, w))
                pe_residue = sum(x * residue8(y) for x, y in zip(a_res, w)) % 3
                value = total & MASK32
                arm = self.armed.get(tile_of(i, j))
                if arm and arm[:2] == (i, j):
                    value ^= 1 << arm[2]
                if residue32(value) != pe_residue:
                    mismatches.append((i, j))
                block[i][j] = value
        self.armed = {}
        for row, col in sorted(mismatches, key=drain_order):
            self._log_mismatch(row, col)
        self.slots[slot] = block

    def unload(self, command):
        slot = (command >> 57) & 7
        block = self.slots[slot]
        beats = []
        for b in range(64):
            col = b % 32
            base = 8 * (b // 32)
            beats.append(pack_lanes([block[base + q][col] for q in range(8)], 32))
        self.slots[slot] = None
        return beats

    def _log_mismatch(self, row, col):
        if not self.log_valid:
            self.log_valid = 1
            self.log_row = row
            self.log_col = col
            self.log_count = 0
        elif self.log_count < 255:
            self.log_count += 1

    # Registers

    def error_log(self):
        return ((self.log_valid << 31) | (self.log_count << 12)
                | (self.log_col << 4) | self.log_row)

    def irq_fault(self):
        return self.log_valid & self.control & 1

    def ring_read(self, address):
        """Returns (error, data)."""
        values = {
            REG_ID: ID_VALUE,
            REG_CONTROL: self.control,
            REG_BYPASS_LO: self.bypass[0],
            REG_BYPASS_HI: self.bypass[1],
            REG_INJECT: self.inject,
            REG_ERROR_LOG: self.error_log(),
            REG_STATUS: 0,
            REG_ACTIVE: self.active,
        }
        if address not in values:
            return 1, 0
        return 0, values[address]

    def ring_write(self, address, data):
        """Returns the error bit of the answer."""
        data &= MASK32
        if address == REG_CONTROL:
            self.control = data & 1
        elif address == REG_BYPASS_LO:
            self.bypass[0] = data
        elif address == REG_BYPASS_HI:
            self.bypass[1] = data
        elif address == REG_INJECT:
            self.inject = data
            if data >> 31:
                row, col = (data >> 10) & 0xF, (data >> 5) & 0x1F
                self.armed[tile_of(row, col)] = (row, col, data & 0x1F)
        elif address == REG_ERROR_LOG:
            if data >> 31:
                self.log_valid = 0
                self.log_row = 0
                self.log_col = 0
                self.log_count = 0
        elif address == REG_ACTIVE:
            self.active = 0
        else:
            return 1
        return 0


# Case records


class Record:
    def __init__(self, k, act_seed, wgt_seed, act_kind=KIND_RANDOM, wgt_kind=KIND_RANDOM,
                 arms=(), clear_log=False, irq_enable=False, bypass=(0, 0), bypass_late=False):
        assert len(arms) <= ARMS
        self.k = k
        self.act_seed = act_seed
        self.wgt_seed = wgt_seed
        self.act_kind = act_kind
        self.wgt_kind = wgt_kind
        self.arms = list(arms)
        self.clear_log = clear_log
        self.irq_enable = irq_enable
        self.bypass = bypass
        self.bypass_late = bypass_late

    def control_word(self):
        word = ((self.k - 1) & 0xFF) | (self.act_kind << 8) | (self.wgt_kind << 11)
        word |= int(self.bypass_late) << 14
        word |= int(self.clear_log) << 29
        word |= int(self.irq_enable) << 30
        return word

    def inject_words(self):
        words = [(1 << 31) | (row << 10) | (col << 5) | bit for row, col, bit in self.arms]
        return words + [0] * (ARMS - len(words))


def run_record(engine, record):
    """Drives one record through the model as the testbench host does."""
    act = make_operands(record.act_seed, record.act_kind, ROWS)
    wgt = make_operands(record.wgt_seed, record.wgt_kind, COLS)
    act_words = [pack_lanes(word, 8) for word in act]
    wgt_words = [pack_lanes(word, 8) for word in wgt]
    k = record.k

    # The map may be written after the arms, since the PE is found when the block completes
    engine.ring_write(REG_CONTROL, int(record.irq_enable))
    if not record.bypass_late:
        engine.ring_write(REG_BYPASS_LO, record.bypass[0])
        engine.ring_write(REG_BYPASS_HI, record.bypass[1])
    if record.clear_log:
        engine.ring_write(REG_ERROR_LOG, 1 << 31)
    for word in record.inject_words():
        if word:
            engine.ring_write(REG_INJECT, word)
    if record.bypass_late:
        engine.ring_write(REG_BYPASS_LO, record.bypass[0])
        engine.ring_write(REG_BYPASS_HI, record.bypass[1])

    command = load_command(0, 1, 0, (k + 1) // 2, 0, 1, 0, k)
    engine.load(command, load_beats(command, act_words, wgt_words))
    engine.compute(compute_command(0, 0, k, 0, 1, 1))
    beats = engine.unload(unload_command(0))

    block = [[0] * COLS for _ in range(ROWS)]
    for b, beat in enumerate(beats):
        for q in range(8):
            block[8 * (b // 32) + q][b % 32] = (beat >> (32 * q)) & MASK32
    return block, engine.error_log(), engine.irq_fault()


def write_case(path, records, script_name):
    engine = Engine()
    words = [len(records), RECORD_WORDS]
    for record in records:
        block, error_log, irq = run_record(engine, record)
        words += [record.act_seed, record.wgt_seed, record.control_word(),
                  record.bypass[0], record.bypass[1], error_log, irq, record.k + 46]
        words += record.inject_words()
        for i in range(ROWS):
            words += block[i]
    with open(path, 'w') as handle:
        handle.write('// Generated by %s, do not edit.\n' % script_name)
        for word in words:
            handle.write('%08x\n' % word)


def bypass_value(fields):
    """Register value from {tile: faulty column} for the tiles of one register."""
    value = 0
    for tile, column in fields.items():
        value |= (8 | column) << (4 * (tile % 8))
    return value


def bypass_map(fields):
    low = bypass_value({t: c for t, c in fields.items() if t < 8})
    high = bypass_value({t: c for t, c in fields.items() if t >= 8})
    return (low, high)


class SeedSource:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = xorshift32(self.state)
        return self.state


def first_is_clear(arms):
    """True when the first flip in drain order is first by some cycles, with or without
    the collector's row alignment."""
    keys = sorted(drain_order(arm[:2]) for arm in arms)
    if len(keys) > 1 and keys[1][0] - keys[0][0] < 2:
        return False
    positions = [arm[:2] for arm in arms]
    return min(positions, key=drain_order) == min(positions, key=lambda p: p[0] - p[1])


def draw_arms(seeds, tiles, bypass):
    """One arm in each tile, on distinct rows inside the tiles, with the logged flip clear.

    Each arm but the last is followed by an arm on another row before the block
    completes, so a tile that took the row of a later write would flip the wrong PE.
    """
    while True:
        rows = [0, 1, 2, 3]
        for n in range(3, 0, -1):
            m = seeds.next() % (n + 1)
            rows[n], rows[m] = rows[m], rows[n]
        arms = []
        for n, tile in enumerate(tiles):
            column = seeds.next() % 8
            if tile in bypass and n == 0:
                column = 7
            arms.append((4 * (tile // 4) + rows[n], 8 * (tile % 4) + column, seeds.next() % 32))
        if first_is_clear(arms):
            return arms


def inject_records(seeds):
    spare = {11: 2, 10: 0, 15: 7, 1: 5, 12: 3, 6: 4}
    spare_late = {t: (t * 3 + 1) % 8 for t in range(16)}
    groups = [[2 * b, 2 * b + 1, (2 * b + 6) % 16] for b in range(8)]
    groups[5] = [11, 10, 1]
    groups[6] = [12, 13, 6]
    arms = [draw_arms(seeds, group, spare if b == 5 else spare_late if b >= 6 else {})
            for b, group in enumerate(groups)]
    arms[0][0] = (0, 0, 0)
    assert first_is_clear(arms[0])
    plan = [
        # (k, arms, clear, irq_enable, bypass, bypass written after the arms)
        (17, arms[0], True, True, {}, False),
        (9, arms[1], True, True, {}, False),
        (5, [(15, 31, 31)], True, False, {}, False),
        (3, [], False, True, {}, False),
        (17, arms[2], True, True, {}, False),
        (9, arms[3], True, True, {}, False),
        (2, arms[4], True, True, {}, False),
        (64, arms[5], True, True, spare, False),
        (9, arms[6], True, True, spare_late, True),
        (1, arms[7], False, True, spare_late, False),
        (2, [], True, True, {}, False),
    ]
    followed = {tile_of(row, col) for group in arms for row, col, _ in group[:-1]}
    assert followed == set(range(16))
    for group in arms:
        assert all(row % 4 != group[-1][0] % 4 for row, _, _ in group[:-1])
    return [Record(k, seeds.next(), seeds.next(), arms=group, clear_log=clear, irq_enable=irq,
                   bypass=bypass_map(config), bypass_late=late)
            for k, group, clear, irq, config, late in plan]


def build_cases():
    seeds = SeedSource(0x6B686B69)
    cases = {}

    basic = []
    for k in (1, 2, 3, 4, 17, 31, 64, 65, 128, 255, 256):
        basic.append(Record(k, seeds.next(), seeds.next()))
    basic.append(Record(256, 1, 1, KIND_MIN, KIND_MIN))
    basic.append(Record(256, 1, 1, KIND_MIN, KIND_MAX))
    basic.append(Record(97, seeds.next(), seeds.next(), KIND_SPARSE, KIND_EXTREME))
    cases['basic'] = basic

    falling = []
    for first, second in ((256, 4), (4, 1), (40, 10), (256, 1)):
        falling.append(Record(first, seeds.next(), seeds.next()))
        falling.append(Record(second, seeds.next(), seeds.next()))
    cases['falling'] = falling

    # Every tile bypasses each of its eight columns in one of the first eight blocks
    remap_seeds = SeedSource(0x72656D61)
    remap = []
    for phase, k in enumerate((256, 17, 40, 2, 33, 9, 96, 4)):
        config = {t: (t + phase + 3 * (t // 8)) % 8 for t in range(16)}
        remap.append(Record(k, remap_seeds.next(), remap_seeds.next(), bypass=bypass_map(config)))
    for config, k in (({0: 0, 5: 7, 10: 3, 15: 7}, 17), ({}, 5)):
        remap.append(Record(k, remap_seeds.next(), remap_seeds.next(), bypass=bypass_map(config)))
    cases['remap'] = remap
    for _ in range(12):
        seeds.next()

    act_seed, wgt_seed = seeds.next(), seeds.next()
    midwrite = []
    for n in range(8):
        config = {} if n < 2 else {0: 7, 7: 0, 11: 2}
        midwrite.append(Record(200, act_seed, wgt_seed, bypass=bypass_map(config)))
    cases['midwrite'] = midwrite

    cases['inject'] = inject_records(SeedSource(0x696E6A65))
    for _ in range(22):
        seeds.next()

    slots = [Record(4, seeds.next(), seeds.next()) for _ in range(9)]
    shared_weights = seeds.next()
    slots += [Record(256, seeds.next(), shared_weights) for _ in range(10)]
    cases['slots'] = slots

    startup = []
    for k in (256, 256, 17, 128, 3):
        startup.append(Record(k, seeds.next(), seeds.next()))
    cases['startup'] = startup

    cases['ring'] = [
        Record(17, seeds.next(), seeds.next(), arms=[(11, 26, 9)], clear_log=True, irq_enable=True),
        Record(9, seeds.next(), seeds.next(), arms=[(2, 3, 20)], irq_enable=True),
    ]

    cases['reset'] = [
        Record(17, seeds.next(), seeds.next(), arms=[(4, 19, 3)], irq_enable=True),
        Record(128, seeds.next(), seeds.next()),
        Record(256, seeds.next(), seeds.next()),
        Record(23, seeds.next(), seeds.next()),
        Record(64, seeds.next(), seeds.next()),
    ]

    # Core reset while spares drain: the block in the drain, the one behind it, and the
    # block after the reset, all with the same spares enabled
    spare_seeds = SeedSource(0x72313473)
    spares = bypass_map({0: 3, 5: 7, 15: 0})
    for k in (64, 16, 40):
        cases['reset'].append(Record(k, spare_seeds.next(), spare_seeds.next(), irq_enable=True,
                                     bypass=spares))

    backpressure = []
    for k in (256, 1, 64, 17, 2, 128, 33, 255):
        backpressure.append(Record(k, seeds.next(), seeds.next()))
    cases['backpressure'] = backpressure

    workload = []
    weight_seeds = [seeds.next() for _ in range(4)]
    for n in range(16):
        workload.append(Record(256, seeds.next(), weight_seeds[n // 4]))
    cases['workload'] = workload

    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    parser.add_argument('--only', nargs='*', help='case names to write')
    args = parser.parse_args()
    script_name = 'model/khaki_mma_model.py'
    os.makedirs(args.out, exist_ok=True)
    for name, records in build_cases().items():
        if args.only and name not in args.only:
            continue
        path = os.path.join(args.out, name + '.hex')
        write_case(path, records, script_name)
        print('wrote %s (%d blocks)' % (os.path.normpath(path), len(records)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
