#!/usr/bin/env python3
# Diphda-KVC bench case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kvc_model as km

MAGIC = 0x4B564331
MEMORY_WORDS = 1 << 17
WORD_MASK = (1 << 512) - 1

# Command codes shared with the testbench
OP_APPEND = 1
OP_BEAT = 2
OP_GATHER = 3
OP_WRITE = 4
OP_READ = 5
OP_RESET = 6
OP_MARK = 8
OP_END = 9
OP_BOTH = 10
OP_TEST = 11

SYNC_NOW = 0
SYNC_EVENT = 1
SYNC_START = 2
SYNC_IDLE = 3
SYNC_HOLD = 4

GATHER_TIGHT = 1
GATHER_PROBE = 2
GATHER_EMPTY = 4

APPEND_EVICT = 1
APPEND_BOUND = 2
APPEND_QUIET = 4
APPEND_SINK = 8
APPEND_DROP = 16

HEADER_WORKLOAD = 1

# Which access of a write-and-read command is presented first; the other is queued behind it
BOTH_WRITE_FIRST = 0
BOTH_READ_FIRST = 1

# Checks of a DROPPED read that the testbench makes from the cycles it sees at the ports
DROPPED_READ_TIMED = 1
DROPPED_WRITE_TIMED = 2
DROPPED_AFTER_RESET = 3
DROPPED_AGAIN_READ_TIMED = 4
DROPPED_AGAIN_WRITE_TIMED = 5
DROPPED_LAYER_AGAIN_TIMED = 6
DROPPED_ANY_READ_TIMED = 7

# AGAIN in DROPPED, and ANY in STATUS
AGAIN_BIT = 8
ANY_BIT = 2

# Delays of a DROPPED access after the append whose drop it meets, from and to
DROPPED_WRITE_DELAYS = (3, 15)
DROPPED_READ_DELAYS = (4, 14)
# The same for an access queued behind another, whose append starts this much later
DROPPED_QUEUED_SHIFT = 10
DROPPED_QUEUED_DELAYS = (8, 15)
# Delays of the resets after the first DROPPED read in mid-traffic. The core reset must end in an
# odd cycle, at whose end the testbench drives the register port, so that the next read is
# presented in the first cycle after the reset.
DROPPED_CORE_RESET_DELAY = 11
DROPPED_REGISTER_RESET_DELAY = 11

# Idle cycles after a disable before gathers whose waits the testbench puts down to their causes,
# so that no wait can still be taken for one of the disable
DISABLE_SETTLE = 100

CHANNEL = {OP_APPEND: "app", OP_BEAT: "app", OP_GATHER: "req", OP_WRITE: "axi",
           OP_READ: "axi", OP_BOTH: "axi", OP_RESET: "rst",
           OP_MARK: "seq", OP_END: "seq", OP_TEST: "seq"}

ALL_OKAY = 1 << km.RESP_OKAY
OKAY_OR_SLVERR = (1 << km.RESP_OKAY) | (1 << km.RESP_SLVERR)

REG_ID = 0x000
REG_STATUS = 0x004
REG_DROPPED = 0x008
REG_TABLE_ADDRESS = 0x300
REG_TABLE_LOW = 0x304
REG_TABLE_HIGH = 0x308
REG_TABLE_READ_LOW = 0x30C
REG_TABLE_READ_HIGH = 0x310


def reg_base(layer):
    return 0x100 + 16 * layer


def reg_length(layer):
    return 0x104 + 16 * layer


def reg_sinks(layer):
    return 0x108 + 16 * layer


def reg_control(layer):
    return 0x10C + 16 * layer


def reg_offset(layer):
    return 0x180 + 4 * layer


def reg_frequency(pair):
    return 0x200 + 4 * pair


def on_event(ref, delay=1):
    return ("event", ref, delay)


def on_start(ref, delay=0):
    return ("start", ref, delay)


def on_idle(delay=0):
    return ("idle", delay)


def on_hold(ref, delay=0):
    return ("hold", ref, delay)


# Quarter-wave table

def bf16_of_float(value):
    numerator, denominator = value.as_integer_ratio()
    return km.round_bf16((numerator, -(denominator.bit_length() - 1)))


def bf16_correctly_rounded(value):
    """Round a double to BF16 and make sure no error of the double could change the result."""
    low = bf16_of_float(value * (1 - 2.0 ** -48))
    high = bf16_of_float(value * (1 + 2.0 ** -48))
    if low != high:
        raise ValueError("BF16 rounding of %r is too close to a tie" % value)
    return bf16_of_float(value)


def quarter_wave_rows():
    rows = []
    for row in range(256):
        word = 0
        for half in range(2):
            angle = 2 * math.pi * (2 * row + half) / 2048
            sine = bf16_correctly_rounded(math.sin(angle))
            cosine = bf16_correctly_rounded(math.cos(angle))
            word |= (sine | cosine << 16) << (32 * half)
        rows.append(word)
    return rows


def rope_frequencies(rng, random_pairs=(7, 29, 46, 63), base=10000.0):
    words = []
    for m in range(km.PAIRS):
        turns = base ** (-2.0 * m / 128) / (2 * math.pi)
        words.append(int(round(turns * 2 ** 32)) & km.MASK32)
    for m in random_pairs:
        words[m] = rng.getrandbits(32)
    return words


# Token contents

def random_key(rng):
    roll = rng.random()
    if roll < 0.03:
        return rng.choice((0x00, 0x80))
    if roll < 0.06:
        return rng.randrange(1, 8) | rng.choice((0, 0x80))
    return rng.choice((0, 0x80)) | rng.randrange(3, 12) << 3 | rng.randrange(8)


def random_token(rng, any_codes=False):
    if any_codes:
        keys = [rng.randrange(256) for _ in range(km.DIMS)]
    else:
        keys = [random_key(rng) for _ in range(km.DIMS)]
    values = [rng.randrange(256) for _ in range(km.DIMS)]
    return km.Token(keys, values)


class Case:
    """One bench run: commands, stimulus words and expected beats."""

    def __init__(self, name, seed, core_reset=8, reg_reset=4, rotators=4):
        self.name = name
        self.random = random.Random(seed)
        self.model = km.KvcModel(rotators)
        self.grade = self.model.grade
        self.words = [0, 0]
        self.word_address = {0: 1}
        self.value_address = {0: 1}
        self.token_address = {}
        self.commands = []
        self.channels = []
        self.touches = []
        self.frontiers = []
        self.history_start = 0
        self.core_reset = core_reset
        self.reg_reset = reg_reset
        self.flags = 0
        self.clear_state = {}
        self.tag = 0
        self.beats = 0
        self.test_mode = False
        self.cycle_estimate = 200
        self.dispatched = []
        self.started = []
        self.dropped_open = [[] for _ in range(AGAIN_BIT + 1)]
        self.dropped_unknown = 0
        self.dropped_reads = []
        self.token_starts = []
        self.control_writes = []
        self.core_resets = []

    # Data words

    def data_word(self, value):
        address = self.word_address.get(value)
        if address is None:
            address = len(self.words)
            self.words.append(value)
            self.word_address[value] = address
        return address

    def token_words(self, token):
        beats = tuple(token.append_beat(q) for q in range(4))
        address = self.token_address.get(beats)
        if address is None:
            address = len(self.words)
            self.words.extend(beats)
            self.token_address[beats] = address
            for q, beat in enumerate(beats):
                self.value_address.setdefault(beat >> 256, address + q)
        return address

    def beat_word(self, data):
        address = len(self.words)
        self.words.append(data)
        self.value_address.setdefault(data >> 256, address)
        return address

    def expected_entries(self, beats):
        entries = []
        for beat in beats:
            keys = beat.data & WORD_MASK
            values = beat.data >> 512
            key_address = self.data_word(keys)
            value_address = self.value_address.get(values)
            if value_address is None:
                value_address = self.data_word(values << 256)
                self.value_address[values] = value_address
            entries.append(key_address | value_address << 20)
        start = len(self.words)
        self.words.extend(entries)
        return start

    # Ordering check

    def frontier_for(self, channel, after):
        frontier = dict(self.frontiers[-1]) if self.frontiers else {}
        for index in range(len(self.commands) - 1, self.history_start - 1, -1):
            if self.channels[index] == channel:
                frontier[channel] = max(frontier.get(channel, -1), index)
                break
        if after is None:
            return frontier
        if after[0] == "idle":
            for index in range(len(self.commands)):
                chan = self.channels[index]
                frontier[chan] = max(frontier.get(chan, -1), index)
            return frontier
        kind, ref = after[0], after[1]
        for chan, index in self.frontiers[ref].items():
            frontier[chan] = max(frontier.get(chan, -1), index)
        if kind == "event":
            chan = self.channels[ref]
            frontier[chan] = max(frontier.get(chan, -1), ref)
        return frontier

    def check_order(self, channel, touches, frontier):
        for index in range(self.history_start, len(self.commands)):
            if self.channels[index] == channel:
                continue
            for resource, mode in touches:
                if (resource, "write") not in self.touches[index] and \
                        (mode != "write" or (resource, "read") not in self.touches[index]):
                    continue
                if frontier.get(self.channels[index], -1) < index:
                    raise ValueError("%s: command %d may overlap command %d on %s" % (
                        self.name, len(self.commands), index, resource))

    # Command words

    def command(self, op, args=(), after=None, touches=frozenset(), overlap=False, text=""):
        channel = CHANNEL[op]
        frontier = self.frontier_for(channel, after)
        if not overlap:
            self.check_order(channel, touches, frontier)
        sync, ref, delay = SYNC_NOW, 0, 0
        if after is not None:
            if after[0] == "idle":
                sync, delay = SYNC_IDLE, after[1]
            else:
                sync = {"event": SYNC_EVENT, "start": SYNC_START, "hold": SYNC_HOLD}[after[0]]
                ref, delay = after[1], after[2]
        word = op | sync << 8 | ref << 32 | delay << 64
        for slot, value in enumerate(args):
            word |= (value & km.MASK32) << (96 + 32 * slot)
        for position, character in enumerate(text[:48].encode()):
            word |= character << (128 + 8 * (47 - position))
        self.note_start(channel, after)
        self.commands.append(word)
        self.channels.append(channel)
        self.touches.append(frozenset(touches))
        self.frontiers.append(frontier)
        index = len(self.commands) - 1
        if op == OP_RESET and args[0]:
            self.note_core_reset(index)
        return index

    def previous(self):
        return len(self.commands) - 1

    # Operations

    def mark(self, text, after=None):
        print("  %s: %s" % (self.name, text))
        return self.command(OP_MARK, (0,), after, text=text)

    def append(self, layer, token=None, after=None, gap=0, overlap=False, hold_beat=0, bound=0,
               quiet=None):
        """Append a token. From the first cycle h in which beat hold_beat is presented, bound > 0
        limits its acceptance to h+bound, and quiet = (start, end) allows no gather acceptance from
        h+start to t+end, where t is the cycle in which beat 3 is accepted."""
        if token is None:
            token = random_token(self.random)
        outcome = self.model.token_outcome(layer)
        touches = {(("layer", layer), "write")}
        if outcome == "evict":
            touches |= {("frequency", "read"), ("table", "read")}
        address = self.token_words(token)

        # Keep the slots as they were: test_mode holds the banks off, so the token is never written
        if self.test_mode and outcome != "window":
            raise ValueError("%s: a %s token needs SRAMs that test_mode holds off" % (self.name, outcome))
        kept = list(self.model.slots)
        dropped_before = self.model.dropped
        self.model.append_token(layer, token)
        if self.test_mode:
            self.model.slots = kept
        self.note_settling(layer)
        flags = APPEND_EVICT if outcome == "evict" else 0
        if outcome == "sink":
            flags |= APPEND_SINK
        if bound:
            flags |= APPEND_BOUND
        if quiet is not None:
            flags |= APPEND_QUIET
        quiet_start, quiet_end = quiet if quiet is not None else (0, 0)
        self.cycle_estimate += 8 + 4 * gap + (100 if outcome == "evict" else 0)
        index = self.command(OP_APPEND, (layer, address, gap, flags, hold_beat, bound, quiet_start, quiet_end),
                             after, touches, overlap)
        if not self.note_token(index, layer, outcome == "drop", dropped_before) and outcome == "drop":
            self.commands[index] |= APPEND_DROP << (96 + 32 * 3)
        return index

    def beat(self, layer, data, first, after=None, overlap=False):
        address = self.beat_word(data)
        touches = {(("layer", layer), "write")}
        if self.model.expected_beat == 3 and self.model.token_kind == "evict":
            touches |= {("frequency", "read"), ("table", "read")}
        dropped_before = self.model.dropped
        outcome = self.model.append_beat(first, layer, data)
        self.cycle_estimate += 4
        index = self.command(OP_BEAT, (layer, address, int(first)), after, touches, overlap)
        if outcome == "beat0" or outcome == "drop":
            self.note_token(index, self.model.token_layer, outcome == "drop", dropped_before)
        return index

    def gather(self, layer, after=None, tight=False, probe=None, overlap=False, snapshot=None):
        """Gather a layer. snapshot, taken with self.model.gather(layer) earlier, gives the expected
        beats of a gather that is accepted before the appends generated since then."""
        if self.test_mode:
            raise ValueError("%s: no gather is defined while test_mode holds the SRAMs off" % self.name)
        beats = self.model.gather(layer) if snapshot is None else snapshot
        start = self.expected_entries(beats)
        self.note_settling(layer)
        flags = 0
        if tight:
            flags |= GATHER_TIGHT
        if probe is not None:
            flags |= GATHER_PROBE
        if beats[0].empty:
            flags |= GATHER_EMPTY
        tag = self.tag
        self.tag = (self.tag + 37) & 0xFF
        self.beats += len(beats)
        self.cycle_estimate += 20 + len(beats) * self.grade.token_cycles // 4
        return self.command(OP_GATHER, (layer, tag, start, len(beats), flags),
                            after, {(("layer", layer), "read")}, overlap)

    def write_touches(self, address, data, strobes):
        kind = self.model.register_kind(address)
        if kind is None:
            return set()
        name, index = kind
        if name == "control" and strobes & 1 and data & 3:
            return {(("layer", index), "write")}
        if name == "frequency":
            return {("frequency", "write")}
        if name == "table_high":
            return {("table", "write")}
        return set()

    def note_settling(self, layer):
        # A gather or append of the layer waits for its clear, so it marks the clear as done
        if self.clear_state.get(layer) == "pending":
            self.clear_state[layer] = len(self.commands)

    def unsettled_layers(self, after):
        frontier = self.frontier_for("axi", after)
        layers = set()
        for layer, state in self.clear_state.items():
            if state == "pending" or frontier.get(self.channels[state], -1) < state:
                layers.add(layer)
        return layers

    def settled_mask(self, address, after):
        """Leave out layer fields that a clear still in progress may hold at their old values."""
        kind = self.model.register_kind(address)
        if kind is None:
            return km.MASK32
        name, index = kind
        unsettled = self.unsettled_layers(after)
        if name in ("control", "offset") and index in unsettled:
            return 0
        if name == "status":
            return km.MASK32 & ~sum(1 << (8 + layer) for layer in unsettled)
        return km.MASK32

    def read_touches(self, address):
        kind = self.model.register_kind(address)
        if kind is None:
            return set()
        name, index = kind
        if name in ("control", "offset"):
            return {(("layer", index), "read")}
        if name == "status":
            return {(("layer", layer), "read") for layer in range(km.LAYERS)}
        return set()

    def write(self, address, data, strobes=0xF, after=None, order=0, lead=0, bready_delay=0,
              responses=None, apply=True, overlap=False):
        touches = self.write_touches(address, data, strobes)
        response = self.model.write(address, data, strobes) if apply else km.RESP_OKAY
        kind = self.model.register_kind(address)
        if kind is not None and kind[0] == "control" and strobes & 1 and data & 3:
            self.clear_state[kind[1]] = "pending"
        if responses is None:
            responses = 1 << response
        self.cycle_estimate += 24
        index = self.command(OP_WRITE, (address, data, strobes, responses, order, lead, bready_delay),
                             after, touches, overlap)
        certain = apply and responses == ALL_OKAY
        cleared = self.cleared_bits(address, data, strobes)
        if cleared:
            self.note_dropped(index, cleared, "clear" if certain else "maybe")
        if kind is not None and kind[0] == "control" and strobes & 1 and data & 3:
            self.control_writes.append((index, kind[1]))
            racing = [start for start, layer in self.token_starts
                      if layer == kind[1] and not self.ordered_before(start, index)]
            if racing:
                self.note_dropped(index, 1 << kind[1], "maybe")
        return index

    def read(self, address, after=None, rready_delay=0, responses=None, alternative=None,
             mask=None, overlap=False, timing=()):
        """Read a register. timing = (check, reference, write, layer) asks the testbench for a
        DROPPED check of its own, with check one of DROPPED_READ_TIMED, DROPPED_WRITE_TIMED and
        DROPPED_AFTER_RESET."""
        data, response, fixed = self.model.read(address)
        fixed &= self.settled_mask(address, after)
        if mask is not None:
            fixed &= mask
        if responses is None:
            responses = 1 << response
        self.cycle_estimate += 24
        args = (address, data, fixed, responses, rready_delay,
                alternative if alternative is not None else 0, int(alternative is not None)) + tuple(timing)
        index = self.command(OP_READ, args, after, self.read_touches(address), overlap)
        self.watch_read(index, address)
        return index

    # DROPPED bits that the case leaves to timing

    def note_start(self, channel, after):
        # Keep, by channel, the last command that has surely finished when this one is dispatched
        # and when it starts. A queued command can start long after it is dispatched, so a command
        # takes over only the dispatch set of the command before it.
        def merge(into, other):
            for chan, index in other.items():
                into[chan] = max(into.get(chan, -1), index)

        dispatched = dict(self.dispatched[-1]) if self.dispatched else {}
        if after is not None and after[0] == "idle":
            merge(dispatched, {chan: index for index, chan in enumerate(self.channels)})
        elif after is not None:
            merge(dispatched, self.started[after[1]])
            if after[0] == "event":
                merge(dispatched, {self.channels[after[1]]: after[1]})
        started = dict(dispatched)
        for index in range(len(self.commands) - 1, -1, -1):
            if self.channels[index] == channel:
                merge(started, self.started[index])
                merge(started, {channel: index})
                break
        self.dispatched.append(dispatched)
        self.started.append(started)

    def ordered_before(self, earlier, later):
        return self.started[later].get(self.channels[earlier], -1) >= earlier

    @staticmethod
    def cleared_bits(address, data, strobes):
        if address != REG_DROPPED:
            return 0
        bits = data & 0xFF if strobes & 1 else 0
        if strobes & 2:
            bits |= data & 1 << AGAIN_BIT
        return bits

    def watch_read(self, index, address):
        # Reads of DROPPED and STATUS leave out the bits that a drop may still change
        if address in (REG_DROPPED, REG_STATUS):
            self.dropped_reads.append((index, address))
            self.unfix_read(index, self.read_bits(address, self.dropped_loose(index)))

    @staticmethod
    def read_bits(address, bits):
        # ANY follows bits 7:0
        if address == REG_STATUS:
            return 1 << ANY_BIT if bits & 0xFF else 0
        return bits

    def unfix_read(self, index, bits):
        slot = 5 if self.commands[index] & 0xFF == OP_BOTH else 2
        shift = 96 + 32 * slot
        fixed = (self.commands[index] >> shift) & km.MASK32
        self.commands[index] &= ~(km.MASK32 << shift)
        self.commands[index] |= (fixed & ~bits & km.MASK32) << shift

    def dropped_loose(self, index):
        bits = self.dropped_unknown
        for layer, events in enumerate(self.dropped_open):
            if any(not self.ordered_before(event, index) for event, _ in events):
                bits |= 1 << layer
        return bits

    def note_dropped(self, index, bits, effect):
        """Record a change of DROPPED bits: "set" by a drop, "clear" by a write or a core reset,
        "maybe" by a token or write that may or may not change them."""
        for read, address in self.dropped_reads:
            if not self.ordered_before(read, index):
                self.unfix_read(read, self.read_bits(address, bits))
        for layer in range(AGAIN_BIT + 1):
            if not bits >> layer & 1:
                continue

            # Settle the bit when every earlier change is ordered before this one
            events = self.dropped_open[layer]
            racing = [other for event, other in events if not self.ordered_before(event, index)]
            if not racing and effect != "maybe":
                self.dropped_open[layer] = [(index, effect)]
                self.dropped_unknown &= ~(1 << layer)
                continue
            events.append((index, effect))
            if effect == "maybe" or any(other != effect for other in racing):
                self.dropped_unknown |= 1 << layer

                # Whether a drop of this layer finds its bit at 1 is now open too
                if layer < AGAIN_BIT:
                    self.note_dropped(index, 1 << AGAIN_BIT, "maybe")

    def note_token(self, index, layer, dropped, dropped_before):
        """Note the DROPPED bits that a token may set, and return whether its outcome is left to
        timing. dropped_before holds the model's bits 7:0 before the token."""
        # A token may fall on either side of a clear or disable, or of a core reset, that it races
        racing = any(not self.ordered_before(write, index) for write, other in self.control_writes
                     if other == layer)
        if not dropped:
            racing |= any(not self.ordered_before(event, index) for event, effect in self.dropped_open[layer]
                          if self.channels[event] == "rst")
        self.token_starts.append((index, layer))
        if racing:
            self.note_dropped(index, 1 << layer, "maybe")
        elif dropped:
            self.note_again(index, layer, dropped_before)
            self.note_dropped(index, 1 << layer, "set")
        return racing or any(not self.ordered_before(reset, index) for reset in self.core_resets)

    def note_again(self, index, layer, dropped_before):
        # A drop sets AGAIN when the bit of its layer reads 1, which is open while a change of the
        # bit races the drop
        open_bit = self.dropped_unknown >> layer & 1 or any(
            not self.ordered_before(event, index) for event, _ in self.dropped_open[layer])
        if open_bit:
            self.note_dropped(index, 1 << AGAIN_BIT, "maybe")
        elif dropped_before >> layer & 1:
            self.note_dropped(index, 1 << AGAIN_BIT, "set")

    def note_core_reset(self, index):
        self.core_resets.append(index)
        self.model.dropped = 0
        self.model.again = 0
        self.note_dropped(index, 0xFF | 1 << AGAIN_BIT, "clear")
        racing = 0
        for start, layer in self.token_starts:
            if not self.ordered_before(start, index):
                racing |= 1 << layer
        if racing:
            self.note_dropped(index, racing, "maybe")

    def write_then_read(self, write_address, data, read_address, after=None, timing=()):
        """Present a write and a read together. The write goes first and the read is queued
        behind it. timing asks for a DROPPED check of the read, as in read()."""
        touches = self.write_touches(write_address, data, 0xF) | self.read_touches(read_address)
        write_response = self.model.write(write_address, data)
        value, read_response, fixed = self.model.read(read_address)
        fixed &= self.settled_mask(read_address, after)
        responses = 1 << write_response | (1 << read_response) << 8
        self.cycle_estimate += 40
        args = (write_address, data, 0xF, read_address, value, fixed, responses)
        if timing:
            args += (BOTH_WRITE_FIRST,) + tuple(timing)
        index = self.command(OP_BOTH, args, after, touches)
        self.watch_read(index, read_address)
        return index

    def read_then_write(self, read_address, write_address, data, after=None):
        """Present a read, and a write once the read address is accepted, so that the write is
        queued behind the read."""
        if read_address == REG_DROPPED:
            raise ValueError("%s: a DROPPED read ahead of a write is not checked" % self.name)
        touches = self.write_touches(write_address, data, 0xF) | self.read_touches(read_address)
        value, read_response, fixed = self.model.read(read_address)
        fixed &= self.settled_mask(read_address, after)
        write_response = self.model.write(write_address, data)
        responses = 1 << write_response | (1 << read_response) << 8
        self.cycle_estimate += 40
        index = self.command(OP_BOTH, (write_address, data, 0xF, read_address, value, fixed, responses,
                                       BOTH_READ_FIRST), after, touches)
        cleared = self.cleared_bits(write_address, data, 0xF)
        if cleared:
            self.note_dropped(index, cleared, "clear")
        return index

    def reset(self, core=0, register=0, core_delay=0, register_delay=0, after=None, apply=True):
        """Pulse rst_n for core clk cycles and reg_rst_n for register reg_clk cycles."""
        if apply and core:
            self.model.core_reset()
            self.clear_state = {}
        self.cycle_estimate += 40 + core + 2 * register + core_delay + register_delay
        index = self.command(OP_RESET, (core, register, core_delay, register_delay), after, overlap=True)
        return index

    def set_test_mode(self, on, after=None):
        self.test_mode = on
        self.cycle_estimate += 4
        return self.command(OP_TEST, (int(on),), after, overlap=True)

    def forget_history(self):
        """Start the ordering check afresh after a reset has wiped the state it guards."""
        self.history_start = len(self.commands)

    def end(self):
        return self.command(OP_END, (), on_idle(4), overlap=True)

    # Common sequences

    def load_table(self, rows, after=None):
        self.write(REG_TABLE_ADDRESS, 0, after=after)
        for row in rows:
            self.write(REG_TABLE_LOW, row & km.MASK32)
            self.write(REG_TABLE_HIGH, row >> 32)

    def load_frequencies(self, words, after=None):
        for m, word in enumerate(words):
            self.write(reg_frequency(m), word, after=after if m == 0 else None)

    def configure(self, layer, base, length, sinks, after=None):
        self.write(reg_base(layer), base, after=after)
        self.write(reg_length(layer), length)
        self.write(reg_sinks(layer), sinks)
        return self.write(reg_control(layer), 1)

    # Output

    def file_text(self):
        command_base = len(self.words)
        words = self.words + self.commands
        if len(words) > MEMORY_WORDS:
            raise ValueError("%s needs %d words" % (self.name, len(words)))
        cycle_limit = 4 * self.cycle_estimate + 20000
        header = (MAGIC | len(self.commands) << 32 | command_base << 64 | len(words) << 96
                  | cycle_limit << 128 | self.core_reset << 160 | self.reg_reset << 192
                  | self.flags << 224)
        words[0] = header
        option = "" if self.grade.rotators == 4 else " --rotators %d" % self.grade.rotators
        lines = ["// Generated by model/gen_cases.py%s (run %s); do not edit." % (option, self.name)]
        lines.extend("%x" % word for word in words)
        return "\n".join(lines) + "\n", cycle_limit


# Scenario building blocks

def fill_layer(case, layer, tokens, after=None, gap=0):
    first = None
    for _ in range(tokens):
        index = case.append(layer, after=after if first is None else None, gap=gap)
        if first is None:
            first = index
    return case.previous()


def standard_setup(case, table=True, frequencies=None):
    case.mark("setup: table and frequency words", after=on_idle(2))
    if table:
        case.load_table(quarter_wave_rows())
    if frequencies is None:
        frequencies = rope_frequencies(case.random)
    case.load_frequencies(frequencies)
    return frequencies


# Runs

def run_workload(case):
    case.flags |= HEADER_WORKLOAD
    standard_setup(case)
    layout = [(26, 64, 0), (90, 2, 8), (92, 16, 2), (108, 1, 1),
              (109, 32, 4), (141, 8, 0), (490, 48, 8), (149, 4, 3)]
    extra = [2, 3, 2, 3, 1, 2, 1, 3]
    case.mark("setup: eight layers")
    clears = [case.configure(layer, *settings) for layer, settings in enumerate(layout)]

    # Fill every window past its length, round robin
    case.mark("prefill: windows wrap and evict", after=on_event(clears[-1], 2))
    remaining = [settings[1] + settings[2] + extra[layer] for layer, settings in enumerate(layout)]
    last_gather = [None] * 8
    last_append = [None] * 8
    round_number = 0
    while any(remaining):
        for layer in range(8):
            if remaining[layer]:
                after = on_event(last_gather[layer]) if last_gather[layer] is not None else None
                last_append[layer] = case.append(layer, after=after)
                remaining[layer] -= 1
        target = round_number % 8
        if last_append[target] is not None:
            last_gather[target] = case.gather(target, after=on_event(last_append[target]))
        round_number += 1

    # Decode steps
    for step in range(4):
        case.mark("decode step %d" % step)
        for layer in range(8):
            after = on_event(last_gather[layer])
            probe = None
            if step in (1, 3) and layer < 7:
                probe = layer if step == 1 else 6 - layer
                previous_layer = (layer - 1) % 8
                after = on_event(max(last_gather[layer], last_gather[previous_layer]))
            append = case.append(layer, after=after)
            if probe is None:
                last_gather[layer] = case.gather(layer, after=on_event(append))
            else:
                last_gather[layer] = case.gather(layer, after=on_event(append, probe), probe=probe)

    # Decode steps in which gathers stream back to back while the next layers append. Every
    # window is full, so every append evicts. A gather presented by a_prev + max(8, beats_prev)
    # must then be accepted in that cycle unless it waits for its own layer's append (interface
    # section Gather request, subsection Waits of a gather): appends of other layers, and their
    # coefficient rewrites, must not delay it.

    # The next layer's evicting append starts when the current gather is accepted, and its gather
    # follows while the current one streams. Layers 1, 5 and 7 follow gathers of 144 beats or
    # more, which outlast the append, so their gathers must follow without a gap. For layers 2, 3
    # and 6, which follow shorter gathers, the gather is presented three cycles after the evicting
    # beat 3, while the rewrite holds it, and waits for its own append.
    case.mark("decode step 4: the next layer appends while a gather streams")
    previous = None
    for layer in range(8):
        held = layer in (2, 3, 6)
        append = case.append(layer, after=on_event(last_gather[layer] if previous is None else previous),
                             hold_beat=3 if held else 0)
        if held:
            gather = case.gather(layer, after=on_hold(append, 3), overlap=True)
        else:
            gather = case.gather(layer, after=on_event(append))
        last_gather[layer] = previous = gather

    # Appends run two layers ahead of the gathers: while the gather of layer L+1, whose own
    # append is done, is due, the evicting append of layer L+2 waits for or runs its rewrite.
    for step in (5, 6):
        case.mark("decode step %d: appends run ahead of the gathers" % step)
        appends = {layer: case.append(layer, after=on_event(last_gather[layer])) for layer in (0, 1)}
        for layer in range(8):
            last_gather[layer] = case.gather(layer, after=on_event(appends[layer]))
            if layer + 2 < 8:
                appends[layer + 2] = case.append(layer + 2, after=on_event(last_gather[layer + 2]))

    # One round of back-to-back gathers
    case.mark("back-to-back gathers of all layers", after=on_idle(2))
    for index, layer in enumerate([0, 6, 4, 2, 1, 7, 5, 3, 6, 0]):
        case.gather(layer, tight=index > 0)
    case.end()


def run_back_to_back(case):
    standard_setup(case)
    layout = [(0, 1, 0), (1, 1, 8), (2, 2, 0), (4, 2, 8),
              (8, 64, 0), (72, 64, 8), (136, 1, 0), (137, 3, 0)]
    evictions = [3, 5, 2, 7, 4, 1, 9, 0]
    case.mark("setup: windows of 1, 2 and 64 tokens")
    clears = [case.configure(layer, *settings) for layer, settings in enumerate(layout)]
    after = on_event(clears[-1], 2)
    for layer, (base, length, sinks) in enumerate(layout):
        if layer == 7:
            continue
        fill_layer(case, layer, sinks + length + evictions[layer], after=after)
        after = None

    # Back-to-back gathers over every pair of shapes
    order = [0, 0, 1, 0, 2, 3, 4, 0, 5, 1, 7, 0, 7, 7, 3, 2, 6, 0, 6, 4, 4, 5, 5, 1, 1,
             2, 2, 3, 3, 6, 7, 4, 2, 5, 0, 1, 6, 3, 7, 5, 4, 1, 7, 2, 0, 3]
    case.mark("back-to-back gathers, %d in a row" % len(order), after=on_idle(2))
    for index, layer in enumerate(order):
        case.gather(layer, tight=index > 0)

    # Gathers presented one cycle after the previous acceptance
    case.mark("gathers 1 to 12 cycles after the last acceptance", after=on_idle(2))
    previous = None
    for delay, layer in enumerate([0, 6, 1, 2, 6, 0, 3, 4, 0, 7, 2, 1, 6], start=0):
        after = on_event(previous, delay) if previous is not None else None
        previous = case.gather(layer, after=after, tight=previous is not None)
    case.end()


def run_evict(case):
    standard_setup(case)
    case.mark("setup: evicting layers")
    clear0 = case.configure(0, 0, 4, 0)
    case.configure(1, 8, 1, 0)
    case.configure(2, 16, 1, 2)
    clear3 = case.configure(3, 24, 6, 0)
    fill_layer(case, 0, 6, after=on_event(clear3, 2))
    fill_layer(case, 1, 2)
    fill_layer(case, 2, 4)
    fill_layer(case, 3, 7)

    # Evicting appends with back-to-back beats, gathers at t+k
    case.mark("evicting appends, gathers at t+0 to t+6", after=on_idle(2))
    last = None
    for k in [1, 2, 3, 4, 5, 6, 0, 3, 1]:
        append = case.append(0, after=on_event(last) if last is not None else None)
        gather = case.gather(0, after=on_event(append, k), probe=k)
        last = case.read(reg_offset(0), after=on_event(gather))
    for k in [1, 2, 4, 6]:
        append = case.append(3, after=on_event(last))
        last = case.gather(3, after=on_event(append, k), probe=k)

    # Evicting appends during a run of one-token gathers
    case.mark("evicting appends during one-token gathers", after=on_idle(2))
    first = None
    for index in range(48):
        gather = case.gather(2 if index % 3 else 1, overlap=False)
        if first is None:
            first = gather
        if index == 4:
            case.append(0, after=on_start(first, 3))
        if index == 20:
            case.append(3, after=on_event(gather))
            case.append(0)
    final = case.gather(0, after=on_idle(0))
    case.gather(3)
    case.read(reg_offset(0), after=on_event(final))
    case.read(reg_offset(3))

    # Eviction with beats spread out
    case.mark("evicting appends with gaps between beats")
    for gap in [1, 3, 7]:
        append = case.append(0, gap=gap, after=on_idle(0))
        case.gather(0, after=on_event(append, 2))

    # Short gathers of other layers back to back while layer 3 rewrites its coefficients. Layer 7
    # is empty (1 beat), layer 1 holds one token (4 beats) and layer 6 two (8 beats), both with a
    # non-zero offset. Each acceptance comes 10 cycles after the previous one while the rewrite
    # waits or runs and 8 cycles after it otherwise. The gather of layer 7 presented in the cycle
    # in which the 12 beats of layer 2 allow it waits one cycle, since layer 3 is held.
    case.mark("short gathers of other layers during a rewrite", after=on_idle(2))
    case.configure(6, 48, 2, 0)
    clear7 = case.configure(7, 56, 2, 0)
    fill_layer(case, 6, 4, after=on_event(clear7, 2))
    for order in ([7, 1, 6, 6, 1, 7, 1, 6, 7, 7, 6, 1], [6, 1, 7, 2]):
        append = case.append(3, after=on_idle(0), hold_beat=3)
        for index, layer in enumerate(order):
            case.gather(layer, after=on_hold(append, 0) if index == 0 else None, tight=True)
        if order[-1] == 2:
            case.gather(7, after=on_event(case.previous(), case.grade.spacing(12)), tight=True)
            for layer in (1, 6, 7, 1, 6, 7, 6, 1):
                case.gather(layer, tight=True)
        case.gather(3, after=on_idle(0))

    # Rewrite end after a late last row: layer 4 evicts with its rewrite starting in h+3, and a
    # gather of the disabled layer 5 accepted in h+69 reads the coefficient SRAM while the last row
    # is finished in h+70. The row is written 8 cycles late, so beat 3 is accepted by h+82 against
    # h+74 without the gather.
    case.mark("rewrite end after a late last row", after=on_idle(2))
    for late in (False, True):
        clear4 = case.configure(4, 40, 2, 1, after=on_idle(0))
        fill_layer(case, 4, 3, after=on_event(clear4, 2))
        append = case.append(4, after=on_idle(4), hold_beat=3, bound=82 if late else 74)
        if late:
            case.gather(5, after=on_hold(append, 68), tight=True)
        case.gather(4, after=on_event(append, 6))
    case.read(reg_offset(4), after=on_idle(0))
    case.end()


def run_wrap(case):
    standard_setup(case)
    case.mark("setup: length-9 windows sharing banks")
    case.configure(0, 3, 9, 0)
    case.configure(1, 12, 9, 0)
    case.configure(2, 100, 64, 8)
    case.configure(3, 200, 1, 0)
    clear4 = case.configure(4, 300, 40, 0)
    fill_layer(case, 0, 11, after=on_event(clear4, 2))
    fill_layer(case, 1, 10)
    fill_layer(case, 2, 70)
    fill_layer(case, 3, 2)
    fill_layer(case, 4, 5)

    # Appends to the layer whose oldest slot is being read
    case.mark("appends into the bank being read", after=on_idle(2))
    for round_number in range(4):
        gather = case.gather(0)
        for _ in range(3):
            case.append(0, after=on_event(gather) if _ == 0 else None)
        case.append(1)
        gather = case.gather(0, after=on_idle(0))
        case.gather(1)

    # Back-to-back appends during a long gather
    case.mark("back-to-back appends during a long gather", after=on_idle(2))
    for round_number in range(3):
        long_gather = case.gather(2)
        first = case.append(2, after=on_event(long_gather))
        for _ in range(2):
            case.append(2)
        for _ in range(4):
            case.append(4)
        case.append(0)
        case.append(1)
        case.gather(2, after=on_idle(0))
        case.gather(4)
        case.gather(0)

    # Gathers at t+1 to t+6 of a one-token window
    case.mark("gathers of a one-token window at t+k", after=on_idle(2))
    last = None
    for k in [3, 1, 2, 3, 4, 5, 6, 0, 3, 3]:
        append = case.append(3, after=on_event(last) if last is not None else None)
        last = case.gather(3, after=on_event(append, k), probe=k)
    for k in [3, 1, 2]:
        append = case.append(4, after=on_event(last))
        last = case.gather(4, after=on_event(append, k), probe=k)

    # A length-9 window read from head 1 ends with two tokens in bank 0 (slots 408, 400), so a
    # write to bank 0 released near its end waits up to 8 cycles. The next token follows at once
    # and must not reach the write buffers before that write is done. With two rotators the last
    # two tokens are read 28 cycles later, and so are the appends.
    case.mark("appends behind a write held by bank reads", after=on_idle(2))
    late = 7 * (case.grade.token_cycles - 4)
    case.configure(5, 400, 9, 0)
    fill_layer(case, 5, 10, after=on_idle(0))
    case.write(reg_base(6), 416, after=on_idle(0))
    case.write(reg_length(6), 2)
    case.write(reg_sinks(6), 0)
    for delay in range(12 + late, 28 + late):
        case.write(reg_control(6), 1, after=on_idle(0))
        gather = case.gather(5, after=on_idle(80))
        case.append(6, after=on_start(gather, delay))
        case.append(6)
        case.gather(6, after=on_idle(0))

    # A gather of a layer in flight while the layer evicts (interface section Where requests meet,
    # Evicting append and a gather of its layer in flight). The append spaces its beats by `gap`
    # cycles, and the gather is presented from gap + 1 cycles before to the cycle in which the
    # evicting beat 3 is first presented (h3), so it is accepted before the append holds beat 3. It
    # returns the old window with the old coefficients while the token is written into the slot
    # of the oldest token, which the gather reads first: the situation of the wrap-hazard guard.
    # The next gather, presented at h3 + 3 while beat 3 is held, waits for the append and returns
    # the new window with the new coefficients. Layer 2 streams 72 tokens, so its gather is still
    # reading the layer's slots when the bank write comes.
    case.mark("gathers in flight while their layer evicts", after=on_idle(2))
    for layer, gap in [(2, 1), (0, 3), (3, 0)]:
        for k in range(gap + 2):
            old = case.model.gather(layer)
            append = case.append(layer, after=on_idle(0), gap=gap, hold_beat=2)
            case.gather(layer, after=on_hold(append, k), overlap=True, snapshot=old)
            case.gather(layer, after=on_hold(append, gap + 4), overlap=True)

    # The same over a 512-token window, whose gather streams while further evicting appends of its
    # layer follow, each into the slot that the gather read first. Both gathers in flight return the
    # old window with the old coefficients. The released grade's cases keep their contents, so this
    # runs with two rotators only.
    if case.grade.rotators != 4:
        case.mark("evictions while a 512-token window streams", after=on_idle(2))
        clear = case.configure(7, 0, 512, 2, after=on_idle(0))
        fill_layer(case, 7, 2 + 512 + 1, after=on_event(clear, 2))
        for k, behind in ((0, 2), (1, 4)):
            old = case.model.gather(7)
            append = case.append(7, after=on_idle(0), hold_beat=2)
            case.gather(7, after=on_hold(append, k), overlap=True, snapshot=old)
            for _ in range(behind):
                case.append(7, overlap=True)
        case.gather(7, after=on_idle(0))
        case.read(reg_offset(7), after=on_idle(0))
    case.end()


def run_sinks(case):
    standard_setup(case)
    case.mark("setup: sink layers")
    case.configure(0, 0, 4, 8)
    case.configure(1, 8, 4, 8)
    case.configure(2, 16, 2, 8)
    clear3 = case.configure(3, 24, 3, 5)
    fill_layer(case, 0, 14, after=on_event(clear3, 2))
    fill_layer(case, 3, 4)

    # Sink appends to layer 1 while layer 0 streams eight sinks
    case.mark("sink appends during a gather that streams sinks", after=on_idle(2))
    for delay in [0, 6, 14, 20, 26, 31, 36, 40, 44, 48, 52, 60]:
        gather = case.gather(0, after=on_idle(0))
        case.append(1, after=on_start(gather, delay))
    case.mark("read back the sinks of layer 1")
    case.gather(1, after=on_idle(0))
    case.read(reg_control(1))

    # Sink appends with spread beats during back-to-back gathers
    case.mark("sink appends during back-to-back gathers", after=on_idle(2))
    for index in range(14):
        gather = case.gather(0 if index % 2 else 3)
        if index in (1, 5, 9):
            case.append(2, after=on_start(gather, 2), gap=index % 4)
    case.gather(2, after=on_idle(0))
    for index in range(8):
        gather = case.gather(0 if index % 2 else 3)
        if index in (2, 6):
            case.append(2, after=on_start(gather, 5))
    case.gather(2, after=on_idle(0))

    # Sink appends followed by gathers of the same layer at t+k
    case.mark("sink appends then gathers at t+k")
    case.configure(5, 40, 2, 3, after=on_idle(0))
    last = None
    for k in [1, 3, 6, 2, 1]:
        append = case.append(5, after=on_idle(0) if last is None else on_event(last))
        last = case.gather(5, after=on_event(append, k), probe=k)
    case.read(reg_control(5), after=on_event(last))

    # A sink's beat 0 must wait for the last sink read of an accepted gather, which comes nine
    # cycles after the issuer has passed it. Present it from 1 cycle after the acceptance of a
    # gather that returns one sink only to 2 cycles after that sink's last read.
    case.mark("sink append behind a gather's sink reads", after=on_idle(2))
    case.configure(4, 60, 2, 1)
    case.configure(6, 70, 2, 1)
    case.append(4, after=on_idle(0))
    for delay in range(1, case.grade.beat_cycle(3) + 2):
        case.write(reg_control(6), 1, after=on_idle(0))
        gather = case.gather(4, after=on_idle(0))
        case.append(6, after=on_event(gather, delay))
        case.gather(6, after=on_idle(0))

    # The token after a sink must be classified after the sink's commit
    case.mark("next token 1 to 6 cycles after a sink's beat 3", after=on_idle(2))
    for sinks in (1, 2):
        for delay in range(1, 7):
            case.configure(7, 80, 4, sinks, after=on_idle(0))
            previous = case.append(7, after=on_idle(0))
            for _ in range(sinks):
                previous = case.append(7, after=on_event(previous, delay))
            case.gather(7, after=on_idle(0))
            case.read(reg_control(7))

    # Every gather requested from the cycle of a sink's beat 3 on includes the sink
    case.mark("gathers at t+0 to t+8 after a sink's beat 3", after=on_idle(2))
    for k in range(9):
        case.write(reg_control(6), 1, after=on_idle(0))
        append = case.append(6, after=on_idle(0))
        case.gather(6, after=on_event(append, k), probe=k)

    # A window token whose beat 0 follows a sink's beat 3 at once waits for the sink store write
    # and is released in t+7. It must not hold gathers itself, so a gather presented during a
    # long gather and held by the sink is still accepted by t+8.
    case.mark("window token right behind a sink, during a long gather", after=on_idle(2))
    case.configure(7, 80, 64, 0, after=on_idle(0))
    for delay in (0, 3, 8, 14, 20, 28, 36):
        case.write(reg_control(6), 1, after=on_idle(0))
        gather = case.gather(0, after=on_idle(0))
        case.append(6, after=on_start(gather, delay))
        case.append(7)
        case.gather(0)
        case.gather(6, after=on_idle(0))
    case.gather(7, after=on_idle(0))
    case.end()


def run_admission(case):
    standard_setup(case)
    case.mark("setup: layers for held appends")
    case.configure(0, 0, 2, 1)
    case.configure(1, 8, 2, 1)
    case.configure(2, 16, 2, 1)
    case.configure(3, 24, 1, 0)
    clear = case.configure(4, 32, 2, 0)
    fill_layer(case, 0, 3, after=on_event(clear, 2))
    fill_layer(case, 2, 1)
    fill_layer(case, 3, 2)
    fill_layer(case, 4, 4)

    # A sink's beat 0 held from h against gathers requested back to back, each with a sink read
    # pending. From h+2 no gather may be accepted until the sink is written, and beat 0 must be
    # accepted within 40 cycles. With two rotators the sink of the gather ahead is read 9 cycles
    # later, and the bound moves with it.
    case.mark("sink append against back-to-back gathers", after=on_idle(2))
    for delay in range(14):
        case.write(reg_control(1), 1, after=on_idle(0))
        first = case.gather(0, after=on_idle(0))
        for _ in range(6):
            case.gather(0)
        case.append(1, after=on_event(first, 20 + delay), quiet=(2, 5),
                    bound=40 + case.grade.beat_cycle(11) - km.Grade(4).beat_cycle(11))
        case.gather(1, after=on_idle(0))

    # A sink's beat 0 held from h, and a gather of a sink layer requested at h+k
    case.mark("gather at h+k while a sink's beat 0 is held", after=on_idle(2))
    for k in range(7):
        case.write(reg_control(1), 1, after=on_idle(0))
        case.gather(1, after=on_idle(0))
        append = case.append(1, after=on_idle(10), quiet=(2, 5))
        case.gather(2, after=on_hold(append, k))
        case.gather(1, after=on_idle(0))
        case.read(reg_control(1))

    # Beat 3 of an evicting append held from h, and a gather of another layer requested at h+k. Only
    # layer 3 is held, so the gather is accepted in its first cycle or, while the hold is seen, in
    # its second.
    case.mark("gather at h+k while an evicting beat 3 is held", after=on_idle(2))
    for k in range(7):
        append = case.append(3, after=on_idle(10), hold_beat=3, quiet=(2, 0))
        case.gather(4, after=on_hold(append, k), tight=True)
        case.gather(3, after=on_idle(0))
    case.read(reg_offset(3), after=on_idle(0))

    # Beat 3 of a token of the disabled layer 6 presented from h, and a gather of that layer
    # requested at h+k. The token is dropped and has no bank write, so nothing holds the gather and
    # it is accepted in its first cycle.
    case.mark("gather of a disabled layer at h+k while its beat 3 is presented", after=on_idle(2))
    for k in range(10):
        append = case.append(6, after=on_idle(10), hold_beat=3)
        case.gather(6, after=on_hold(append, k), tight=True, overlap=True)
    case.end()


def run_clear(case):
    frequencies = standard_setup(case)

    # Gather right after a clear, then unrotated keys
    case.mark("gather right after a clear")
    clear = case.configure(0, 0, 4, 2)
    case.gather(0, after=on_event(clear))
    case.read(reg_control(0), after=on_event(clear))
    fill_layer(case, 0, 3, after=on_idle(0))
    case.gather(0, after=on_event(case.previous()))
    fill_layer(case, 0, 3, after=on_idle(0))
    case.gather(0, after=on_event(case.previous()))
    case.read(reg_offset(0), after=on_idle(0))

    # First eviction after a clear
    case.mark("first eviction after a clear")
    case.append(0, after=on_idle(0))
    case.gather(0, after=on_event(case.previous()))
    case.read(reg_offset(0), after=on_idle(0))

    # Clear while a gather streams
    case.mark("clear while a gather streams")
    gather = case.gather(0, after=on_idle(0))
    clear = case.write(reg_control(0), 1, after=on_event(gather))
    case.gather(0, after=on_event(clear))
    fill_layer(case, 0, 7, after=on_idle(0))
    case.gather(0, after=on_event(case.previous()))
    case.read(reg_offset(0), after=on_idle(0))

    # Clear in the middle of an append
    case.mark("clear in the middle of an evicting append")
    case.configure(1, 20, 3, 0, after=on_idle(0))
    fill_layer(case, 1, 4, after=on_idle(0))
    case.write(reg_sinks(1), 2)
    case.write(reg_length(1), 5)
    token = random_token(case.random)
    beat0 = case.beat(1, token.append_beat(0), True, after=on_idle(0))
    clear = case.write(reg_control(1), 1, after=on_event(beat0), overlap=True)
    for quarter in range(1, 4):
        case.beat(1, token.append_beat(quarter), False,
                  after=on_start(clear, 30) if quarter == 1 else None, overlap=True)
    case.gather(1, after=on_idle(0))
    case.read(reg_control(1), after=on_idle(0))
    case.read(reg_offset(1))
    fill_layer(case, 1, 4, after=on_idle(0))
    case.gather(1, after=on_event(case.previous()))

    # Clear of another layer in the middle of an append
    case.mark("clear of another layer during an append")
    case.configure(2, 40, 2, 1, after=on_idle(0))
    token = random_token(case.random)
    beat0 = case.beat(1, token.append_beat(0), True, after=on_idle(0))
    clear = case.write(reg_control(2), 1, after=on_event(beat0), overlap=True)
    for quarter in range(1, 4):
        case.beat(1, token.append_beat(quarter), False,
                  after=on_start(clear, 30) if quarter == 1 else None, overlap=True)
    case.gather(1, after=on_idle(0))
    case.gather(2)

    # Layer that was never enabled
    case.mark("disabled and empty layers", after=on_idle(0))
    case.gather(6)
    case.append(6, after=on_idle(0))
    case.gather(6, after=on_event(case.previous()))
    case.read(reg_control(6), after=on_idle(0))

    # Enabled layer with no tokens, then sinks only
    case.configure(7, 60, 3, 2, after=on_idle(0))
    case.gather(7, after=on_event(case.previous()))
    case.read(REG_STATUS, after=on_idle(0))
    fill_layer(case, 7, 2, after=on_idle(0))
    case.gather(7, after=on_event(case.previous()))
    fill_layer(case, 7, 2, after=on_idle(0))
    case.gather(7, after=on_event(case.previous()))

    # Disable, then clear with both bits, then writes that do nothing
    disable = case.write(reg_control(7), 2, after=on_idle(0))
    case.gather(7, after=on_event(disable))
    case.read(reg_control(7), after=on_idle(0))
    case.read(REG_STATUS)
    case.append(7, after=on_idle(0))
    case.gather(7, after=on_event(case.previous()))
    both = case.write(reg_control(7), 3, after=on_idle(0))
    case.gather(7, after=on_event(both))
    fill_layer(case, 7, 3, after=on_idle(0))
    case.write(reg_control(7), 0, after=on_idle(0))
    case.write(reg_control(7), 0xFFFFFFFC)
    case.write(reg_control(7), 1, strobes=0xE)
    case.gather(7, after=on_event(case.previous()))
    case.read(reg_control(7), after=on_idle(0))

    # Settings that act as limits
    case.mark("length 0 and 600, sinks 12")
    case.configure(4, 70, 0, 12, after=on_idle(0))
    case.read(reg_length(4))
    case.read(reg_sinks(4))
    fill_layer(case, 4, 10, after=on_idle(0))
    case.gather(4, after=on_event(case.previous()))
    case.read(reg_offset(4), after=on_idle(0))
    case.read(reg_control(4))
    case.configure(5, 80, 600, 0, after=on_idle(0))
    case.read(reg_length(5))
    fill_layer(case, 5, 3, after=on_idle(0))
    case.gather(5, after=on_event(case.previous()))

    # Overlapping windows share slots
    case.mark("overlapping windows share slots")
    case.configure(4, 70, 2, 0, after=on_idle(0))
    case.configure(5, 71, 2, 0)
    fill_layer(case, 4, 2, after=on_idle(0))
    fill_layer(case, 5, 1)
    case.gather(4, after=on_idle(0))
    case.gather(5)

    # Ingress resynchronisation by app_first
    case.mark("app_first: discarded and forced beats", after=on_idle(0))
    case.configure(3, 90, 4, 0)
    stray = random_token(case.random)
    case.beat(3, stray.append_beat(2), False, after=on_idle(0))
    case.beat(3, stray.append_beat(3), False)
    token = random_token(case.random)
    case.beat(3, token.append_beat(0), True)
    for quarter in range(1, 4):
        case.beat(3, token.append_beat(quarter), True)
    case.gather(3, after=on_event(case.previous()))
    case.read(reg_control(3), after=on_idle(0))

    # Core reset, then a gather and unrotated keys after the next clear
    case.mark("core reset, then unrotated keys", after=on_idle(0))
    reset = case.reset(core=12)
    case.forget_history()
    case.gather(0, after=on_event(reset))
    case.read(REG_STATUS, after=on_event(reset))
    case.read(reg_frequency(3))
    case.read(reg_base(0))
    case.load_frequencies(frequencies)
    clear = case.configure(0, 0, 4, 2, after=on_idle(0))
    case.gather(0, after=on_event(clear))
    fill_layer(case, 0, 5, after=on_idle(0))
    case.gather(0, after=on_event(case.previous()))
    fill_layer(case, 0, 2, after=on_idle(0))
    case.gather(0, after=on_event(case.previous()))
    case.read(reg_offset(0), after=on_idle(0))

    # A clear must also wait for the coefficient reads of an empty gather, in a+1 to a+8. Shift
    # a run of empty gathers over 16 cycles against a LAYER_CTRL write, then check that the
    # cleared layer's keys come back unrotated and that its next eviction starts from offset 0.
    case.mark("clears during empty gathers' coefficient reads", after=on_idle(0))
    case.configure(7, 200, 4, 0)
    case.configure(5, 100, 2, 0)
    fill_layer(case, 5, 3, after=on_idle(0))
    for delay in range(16):
        anchor = case.read(REG_ID, after=on_idle(0))
        case.gather(6 + delay % 2, after=on_start(anchor, delay))
        for index in range(7):
            case.gather(7 - index % 2)
        case.write(reg_control(5), 1, after=on_start(anchor, 16))
        fill_layer(case, 5, 2, after=on_idle(0))
        case.gather(5, after=on_event(case.previous()))
        case.append(5, after=on_idle(0))
        case.gather(5, after=on_event(case.previous()))

    # Append presented while a clear waits for a streaming gather (design review C1). The clear
    # holds the layer's beat 0 until it has run, so the token lands in the cleared window.
    case.mark("append while a clear waits for a gather", after=on_idle(0))
    fill_layer(case, 0, 6, after=on_idle(0))
    gather = case.gather(0, after=on_idle(0))
    clear = case.write(reg_control(0), 1, after=on_event(gather))
    case.append(0, after=on_event(clear), overlap=True)
    case.gather(0, after=on_idle(0))
    case.read(reg_offset(0), after=on_idle(0))

    # Appends while test_mode holds every SRAM off. Layers 4 and 6 share slots 300 to 307, one in
    # each bank of every partition. The tokens that layer 6 takes in test mode fill its window but
    # are never written, so both layers then return the tokens of layer 4. test_mode changes only
    # after the last bank write has reached the banks, five cycles after its beat 3 is accepted.
    case.mark("appends while test_mode holds the SRAMs off", after=on_idle(0))
    case.configure(4, 300, 8, 0)
    case.configure(6, 300, 8, 0)
    fill_layer(case, 4, 8, after=on_idle(0))
    test_on = case.set_test_mode(True, after=on_idle(8))
    fill_layer(case, 6, 8, after=on_event(test_on))
    test_off = case.set_test_mode(False, after=on_idle(8))
    case.gather(6, after=on_event(test_off))
    case.gather(4)
    case.read(reg_control(6), after=on_idle(0))

    # Tokens of the disabled layer 6 are dropped and hold no gather. Gathers of layer 6 follow
    # each other at 8 cycles while a token of that layer passes, and a gather of layer 5 is first
    # presented at h+k, where h is the first cycle of a dropped token's beat 3.
    case.mark("dropped tokens against gathers", after=on_idle(0))
    case.write(reg_control(6), 2)
    for delay in range(12):
        first = case.gather(6, after=on_idle(0 if delay else DISABLE_SETTLE))
        for _ in range(5):
            case.gather(6)
        case.append(6, after=on_start(first, 8 + delay), overlap=True)
    for k in range(10):
        append = case.append(6, after=on_idle(10), hold_beat=3)
        case.gather(5, after=on_hold(append, k), tight=True)
    case.end()


def traffic_layers(case):
    case.configure(0, 0, 24, 4, after=on_idle(0))
    case.configure(1, 32, 8, 2)
    case.configure(2, 48, 3, 0)
    fill_layer(case, 0, 30, after=on_idle(0))
    fill_layer(case, 1, 6)
    fill_layer(case, 2, 4)


def run_reset_traffic(case):
    frequencies = standard_setup(case)
    case.mark("setup: layers with traffic")
    traffic_layers(case)

    # Core reset during a gather, an append and a write, accesses during it
    case.mark("core reset in traffic, accesses during it", after=on_idle(2))
    gather = case.gather(0)
    case.append(1, gap=5, after=on_start(gather, 0))
    case.write(reg_frequency(3), 0x12345678, after=on_start(gather, 0), responses=OKAY_OR_SLVERR,
               apply=False)
    reset = case.reset(core=24, after=on_start(gather, 26))
    case.forget_history()
    case.read(REG_ID, after=on_start(reset, 8), overlap=True)
    case.write(reg_base(2), 0x55, overlap=True)
    case.gather(1, after=on_start(reset, 9), overlap=True)
    case.append(1, after=on_start(reset, 10), overlap=True)
    case.read(reg_base(2), after=on_idle(0))
    case.read(reg_frequency(3))
    case.read(reg_control(1))
    case.read(REG_STATUS)

    # Core reset during a gather and a write, accesses in the first cycle after it
    case.mark("core reset in traffic, accesses right after it")
    case.load_frequencies(frequencies)
    traffic_layers(case)
    gather = case.gather(0, after=on_idle(2))
    case.append(1, after=on_start(gather, 0))
    reset = case.reset(core=16, after=on_start(gather, 40))
    case.forget_history()
    case.read(reg_length(0), after=on_event(reset), overlap=True)
    case.gather(0, after=on_event(reset), overlap=True)
    case.append(0, after=on_event(reset), overlap=True)
    case.load_frequencies(frequencies)
    traffic_layers(case)
    case.gather(0, after=on_idle(0))
    case.gather(1)
    case.gather(2)

    # Register reset during a gather, an append and a read, accesses during it
    case.mark("register reset in traffic, accesses during it", after=on_idle(2))
    gather = case.gather(0)
    append = case.append(1, gap=3, after=on_start(gather, 0))
    case.write(reg_frequency(5), frequencies[5], after=on_start(gather, 0))
    case.read(REG_ID)
    reset = case.reset(register=6, register_delay=12, after=on_start(gather, 0))
    case.read(reg_length(1), after=on_start(reset, 16), overlap=True)
    case.write(reg_length(2), 3, overlap=True)
    case.gather(1, after=on_event(append), overlap=True)
    case.read(reg_length(2), after=on_idle(0))
    case.read(reg_frequency(5))
    case.gather(0)
    case.gather(2)

    # Register reset during a write, accesses in the first cycle after it
    case.mark("register reset in traffic, access right after it", after=on_idle(2))
    gather = case.gather(0)
    case.append(1, after=on_start(gather, 0))
    case.write(reg_frequency(5), frequencies[5], after=on_start(gather, 0))
    reset = case.reset(register=5, register_delay=6, after=on_start(gather, 0))
    case.read(reg_length(2), after=on_event(reset), overlap=True)
    case.gather(1, after=on_idle(0))

    # Both resets, overlapping, in mid-traffic
    case.mark("both resets in mid-traffic", after=on_idle(2))
    gather = case.gather(0)
    case.append(1, gap=2, after=on_start(gather, 0))
    reset = case.reset(core=10, register=8, core_delay=30, register_delay=20, after=on_start(gather, 0))
    case.forget_history()
    case.write(reg_length(0), 7, after=on_start(reset, 36), overlap=True)
    case.read(reg_length(0), after=on_event(reset), overlap=True)
    case.gather(0, after=on_event(reset), overlap=True)
    case.append(2, after=on_event(reset), overlap=True)
    case.read(REG_ID, after=on_idle(0))
    case.load_frequencies(frequencies)
    traffic_layers(case)
    case.gather(0, after=on_idle(0))
    case.gather(1)
    dropped_across_resets(case, frequencies)
    again_across_resets(case)
    case.end()


def dropped_traffic(case, responses):
    # Stream a gather, append to an enabled and a disabled layer, and read, with the reset to come
    gather = case.gather(0, after=on_idle(2))
    case.append(6, gap=1, after=on_start(gather, 0))
    case.append(1, gap=3)
    anchor = case.read(REG_DROPPED, after=on_start(gather, 0), responses=responses)
    case.read(REG_ID, responses=responses)
    case.read(REG_DROPPED, responses=responses)
    return anchor


def dropped_across_resets(case, frequencies):
    # Drops of disabled layers 4, 5 and 7
    case.mark("DROPPED across resets: bits of disabled layers", after=on_idle(2))
    case.read(REG_DROPPED)
    case.write(REG_DROPPED, 0xFF)
    for layer in (4, 5, 7):
        case.append(layer, after=on_idle(0) if layer == 4 else None)
    case.read(REG_DROPPED, after=on_idle(0))

    # Core reset of minimum length in mid-traffic, which clears every bit
    case.mark("DROPPED across a core reset in mid-traffic")
    anchor = dropped_traffic(case, OKAY_OR_SLVERR)
    reset = case.reset(core=8, after=on_event(anchor, DROPPED_CORE_RESET_DELAY))
    case.forget_history()
    case.read(REG_DROPPED, after=on_event(reset), overlap=True, timing=(DROPPED_AFTER_RESET, reset))
    case.read(REG_DROPPED, after=on_idle(0))
    case.load_frequencies(frequencies)
    traffic_layers(case)

    # Register reset of minimum length in mid-traffic, which keeps them
    case.mark("DROPPED across a register reset in mid-traffic", after=on_idle(2))
    case.write(REG_DROPPED, 0xFF)
    for layer in (3, 5, 7):
        case.append(layer, after=on_idle(0) if layer == 3 else None)
    case.read(REG_DROPPED, after=on_idle(0))
    anchor = dropped_traffic(case, ALL_OKAY)
    reset = case.reset(register=4, after=on_event(anchor, DROPPED_REGISTER_RESET_DELAY))
    case.read(REG_DROPPED, after=on_event(reset), overlap=True, timing=(DROPPED_AFTER_RESET, reset))
    case.read(REG_DROPPED, after=on_idle(0))
    case.gather(0, after=on_idle(0))
    case.gather(1)

    # Every bit set, then a core reset of minimum length with nothing in flight
    case.mark("DROPPED: every bit set, then a core reset", after=on_idle(2))
    for layer in (0, 1, 2):
        case.write(reg_control(layer), 2)
    for layer in range(8):
        case.append(layer, after=on_idle(0) if layer == 0 else None)
    anchor = case.read(REG_DROPPED, after=on_idle(0))
    reset = case.reset(core=8, after=on_event(anchor, DROPPED_CORE_RESET_DELAY))
    case.forget_history()
    case.read(REG_DROPPED, after=on_event(reset), overlap=True, timing=(DROPPED_AFTER_RESET, reset))


def again_across_resets(case):
    # Every layer is disabled after the core reset before. A repeat drop sets AGAIN and ANY.
    case.mark("AGAIN across a register reset", after=on_idle(2))
    case.append(4, after=on_idle(0))
    case.append(4)
    case.read(REG_DROPPED, after=on_idle(0))
    case.read(REG_STATUS)
    reset = case.reset(register=4, after=on_idle(2))
    case.read(REG_DROPPED, after=on_event(reset))
    case.read(REG_STATUS)

    # The core reset clears both
    case.mark("AGAIN across a core reset")
    reset = case.reset(core=8, after=on_idle(2))
    case.forget_history()
    case.read(REG_DROPPED, after=on_event(reset), overlap=True)
    case.read(REG_STATUS, overlap=True)

    # A drop of layer 6 right after a core reset finds bit 6 at 0, though it read 1 before
    case.mark("AGAIN: a drop right after a core reset", after=on_idle(2))
    case.append(6, after=on_idle(0))
    case.read(REG_DROPPED, after=on_idle(0))
    reset = case.reset(core=8, after=on_idle(2))
    case.forget_history()
    case.append(6, after=on_event(reset), overlap=True)
    case.read(REG_DROPPED, after=on_idle(0))
    case.read(REG_STATUS)


def run_reset_min(case):
    case.mark("both resets at minimum length from the start", after=on_idle(2))
    case.read(REG_ID)
    case.write(reg_base(1), 0x1AB)
    case.read(reg_base(1))
    clear = case.configure(0, 10, 2, 1)
    fill_layer(case, 0, 3, after=on_event(clear))
    case.gather(0, after=on_event(case.previous()))

    # Each reset alone and both together at minimum length
    checks = [("core alone", dict(core=8)),
              ("register alone", dict(register=4)),
              ("both together", dict(core=8, register=4)),
              ("core, then register 4 cycles later", dict(core=8, register=4, register_delay=4)),
              ("register, then core 5 cycles later", dict(core=8, register=4, core_delay=5)),
              ("core inside register", dict(core=8, register=6, core_delay=2))]
    for name, pulse in checks:
        case.mark("minimum reset: " + name, after=on_idle(2))
        reset = case.reset(**pulse)
        if pulse.get("core"):
            case.forget_history()
        case.read(REG_ID, after=on_event(reset))
        case.read(reg_base(1))
        case.read(reg_control(0))
        case.gather(0, after=on_event(reset))
        case.write(reg_base(1), 0x100 | len(case.commands) & 0xFF, after=on_idle(0))
        case.read(reg_base(1))
        clear = case.configure(0, 10, 2, 1)
        fill_layer(case, 0, 3, after=on_event(clear))
        case.gather(0, after=on_event(case.previous()))
        case.gather(0, tight=True)

    # Register reset in each reg_clk cycle of a write and a read
    case.mark("register reset in each cycle of a transfer", after=on_idle(2))
    value = case.model.frequency[9]
    for cycle in range(14):
        new = 0x01010101 * (cycle + 1)
        write = case.write(reg_frequency(9), new, after=on_idle(1), responses=ALL_OKAY, apply=False)
        case.reset(register=4, register_delay=2 * cycle, after=on_start(write, 0))
        case.read(reg_frequency(9), after=on_idle(0), alternative=new, mask=km.MASK32)
        case.model.frequency[9] = value
        case.read(REG_ID, after=on_idle(1), responses=ALL_OKAY)
        case.reset(register=4, register_delay=2 * cycle, after=on_start(case.previous(), 0))
        case.write(reg_frequency(9), new, after=on_idle(0))
        value = new

    # Core reset in each cycle of a write
    case.mark("core reset in each cycle of a transfer", after=on_idle(2))
    for cycle in range(0, 24):
        write = case.write(reg_frequency(9), 0xA5A5A5A5, after=on_idle(1), responses=OKAY_OR_SLVERR,
                           apply=False)
        case.reset(core=8, core_delay=cycle, after=on_start(write, 0))
        case.forget_history()
        case.read(reg_frequency(9), after=on_idle(0))
        case.write(reg_frequency(9), 0x5A5A5A5A + cycle)
        case.read(reg_frequency(9))

    # Both resets in each cycle of a read
    case.mark("both resets in each cycle of a read", after=on_idle(2))
    for cycle in range(0, 20):
        read = case.read(REG_ID, after=on_idle(1), responses=OKAY_OR_SLVERR)
        case.reset(core=8, register=4, core_delay=cycle, register_delay=cycle, after=on_start(read, 0))
        case.forget_history()
        case.read(reg_frequency(9), after=on_idle(0))

    # Every writable register keeps its value through a register reset and reads 0 after a core reset
    case.mark("register words across register and core resets", after=on_idle(2))
    write_register_words(case, 0xFFFFFFFF)
    for pulse in (dict(register=4), dict(core=8)):
        reset = case.reset(after=on_idle(2), **pulse)
        if pulse.get("core"):
            case.forget_history()
        read_register_words(case, after=on_event(reset))
    case.end()


def register_words():
    addresses = [reg_frequency(m) for m in range(km.PAIRS)]
    for layer in range(km.LAYERS):
        addresses += [reg_base(layer), reg_length(layer), reg_sinks(layer)]
    return addresses + [REG_TABLE_LOW, REG_TABLE_HIGH, REG_TABLE_ADDRESS]


def write_register_words(case, value):
    # Write the table address last, as the write of the high word moves it on
    for index, address in enumerate(register_words()):
        case.write(address, value, after=on_idle(0) if index == 0 else None)


def read_register_words(case, after):
    for index, address in enumerate(register_words()):
        case.read(address, after=after if index == 0 else None)


def run_registers(case):
    rng = case.random
    case.mark("identity and status", after=on_idle(2))
    case.read(REG_ID)
    case.read(REG_STATUS)

    # Layer registers, full and partial writes
    case.mark("layer registers")
    for layer in range(8):
        case.write(reg_base(layer), rng.getrandbits(32))
        case.write(reg_length(layer), rng.getrandbits(32))
        case.write(reg_sinks(layer), rng.getrandbits(32))
    for layer in range(8):
        case.read(reg_base(layer))
        case.read(reg_length(layer))
        case.read(reg_sinks(layer))
        case.read(reg_control(layer))
        case.read(reg_offset(layer))
    for strobes in [0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x0, 0x5]:
        case.write(reg_base(3), rng.getrandbits(32), strobes=strobes)
        case.read(reg_base(3))
        case.write(reg_length(5), rng.getrandbits(32), strobes=strobes)
        case.read(reg_length(5))

    # Drive every bit of every layer's settings to one and to zero, then alternate by layer
    case.mark("every bit of the layer settings")
    for patterns in [(0xFFFFFFFF, 0xFFFFFFFF), (0, 0), (0xAAAAAAAA, 0x55555555), (0x55555555, 0xAAAAAAAA)]:
        for layer in range(8):
            pattern = patterns[layer % 2]
            case.write(reg_base(layer), pattern)
            case.write(reg_length(layer), pattern)
            case.write(reg_sinks(layer), pattern)
        for layer in range(8):
            case.read(reg_base(layer))
            case.read(reg_length(layer))
            case.read(reg_sinks(layer))

    # Frequency words
    case.mark("frequency words")
    for m in range(64):
        case.write(reg_frequency(m), rng.getrandbits(32))
    for m in range(64):
        case.read(reg_frequency(m), rready_delay=m % 3)
    for strobes in range(16):
        case.write(reg_frequency(17), rng.getrandbits(32), strobes=strobes, bready_delay=strobes % 4)
        case.read(reg_frequency(17))

    # Write address and data in either order
    case.mark("write address and data in either order")
    for order, lead in [(1, 1), (1, 3), (2, 1), (2, 2), (0, 0), (1, 6), (2, 5)]:
        case.write(reg_frequency(33), rng.getrandbits(32), order=order, lead=lead)
        case.read(reg_frequency(33))

    # A write and a read presented together
    case.mark("write and read presented together")
    for m in [40, 41, 40]:
        case.write_then_read(reg_frequency(m), rng.getrandbits(32), reg_frequency(40))
    case.write_then_read(reg_base(6), rng.getrandbits(32), reg_base(6))

    # Read-only and unmapped addresses
    case.mark("read-only and unmapped addresses")
    for address in [REG_ID, REG_STATUS, reg_offset(0), reg_offset(7), REG_TABLE_READ_LOW,
                    REG_TABLE_READ_HIGH]:
        case.write(address, rng.getrandbits(32))
    case.read(REG_ID)
    for address in [0x008, 0x00C, 0x0FC, 0x1A0, 0x1FC, 0x314, 0x318, 0x3FC, 0x400, 0x800, 0xFFC]:
        case.write(address, rng.getrandbits(32))
        case.read(address)

    # Quarter-wave table through the indirect registers
    case.mark("table write and read-back")
    rows = [rng.getrandbits(64) for _ in range(256)]
    case.load_table(rows)
    case.read(REG_TABLE_ADDRESS)
    case.read(REG_TABLE_LOW)
    case.read(REG_TABLE_HIGH)
    for row in [0, 1, 2, 100, 254, 255]:
        case.write(REG_TABLE_ADDRESS, row)
        case.read(REG_TABLE_READ_LOW)
        case.read(REG_TABLE_READ_HIGH)
        case.read(REG_TABLE_ADDRESS)
        case.read(REG_TABLE_READ_LOW)
    case.write(REG_TABLE_ADDRESS, 0x1FE)
    case.read(REG_TABLE_ADDRESS)
    for _ in range(4):
        case.read(REG_TABLE_READ_HIGH)
    case.write(REG_TABLE_ADDRESS, 255)
    case.write(REG_TABLE_LOW, 0x11223344)
    case.write(REG_TABLE_HIGH, 0x55667788)
    case.read(REG_TABLE_ADDRESS)
    case.write(REG_TABLE_ADDRESS, 255, strobes=0x2)
    case.read(REG_TABLE_ADDRESS)
    case.write(REG_TABLE_ADDRESS, 255)
    case.read(REG_TABLE_READ_LOW)
    case.read(REG_TABLE_READ_HIGH)

    # Merge partial writes into both data registers, kept bytes of either polarity
    case.mark("partial writes of the table data registers")
    first_row = 160
    case.write(REG_TABLE_ADDRESS, first_row)
    for strobes in range(16):
        for kept in (0xFFFFFFFF, 0x00000000):
            case.write(REG_TABLE_LOW, kept)
            case.write(REG_TABLE_LOW, kept ^ 0xFFFFFFFF, strobes=strobes)
            case.read(REG_TABLE_LOW)
            case.write(REG_TABLE_HIGH, kept)
            case.write(REG_TABLE_HIGH, kept ^ 0xFFFFFFFF, strobes=strobes)
            case.read(REG_TABLE_HIGH)
    case.read(REG_TABLE_ADDRESS)
    case.write(REG_TABLE_ADDRESS, first_row)
    for _ in range(64):
        case.read(REG_TABLE_READ_LOW)
        case.read(REG_TABLE_READ_HIGH)

    # Table reads while evictions rewrite coefficients
    case.mark("table reads during coefficient rewrites")
    case.load_table(quarter_wave_rows())
    clear = case.configure(0, 0, 1, 0)
    fill_layer(case, 0, 1, after=on_event(clear))
    for index in range(6):
        append = case.append(0, after=on_idle(0))
        case.write(REG_TABLE_ADDRESS, 37 * index, after=on_start(append, 3))
        case.read(REG_TABLE_READ_LOW)
        case.read(REG_TABLE_READ_HIGH)
        case.read(REG_STATUS, after=on_event(append))
        case.gather(0, after=on_event(append))

    # Layer status fields
    case.mark("layer status fields")
    clear = case.configure(1, 20, 5, 3, after=on_idle(0))
    for count in range(10):
        append = case.append(1, after=on_event(clear) if count == 0 else on_idle(0))
        case.read(reg_control(1), after=on_event(append))
        case.read(reg_offset(1))
    case.read(REG_STATUS)

    # Table accesses must not hold back the coefficient reads of gathers, whose timing is fixed.
    # Each row is written with the value it holds, so the order of accesses and gathers is free.
    case.mark("table accesses during back-to-back gathers", after=on_idle(0))
    rows = quarter_wave_rows()
    clear = case.configure(2, 40, 2, 0)
    fill_layer(case, 2, 4, after=on_event(clear))
    for delay in range(16):
        anchor = case.read(REG_ID, after=on_idle(0))
        case.gather(2, after=on_start(anchor, delay))
        for _ in range(9):
            case.gather(2, tight=True)
        row = (29 * delay + 3) % 256
        case.write(REG_TABLE_ADDRESS, row, after=on_start(anchor, 8))
        case.write(REG_TABLE_LOW, rows[row] & km.MASK32)
        case.write(REG_TABLE_HIGH, rows[row] >> 32)
        case.write(REG_TABLE_ADDRESS, row)
        for _ in range(2):
            case.read(REG_TABLE_READ_LOW)
            case.read(REG_TABLE_READ_HIGH)
    case.read(reg_offset(2), after=on_idle(0))
    check_dropped(case)
    check_again(case)
    check_kept_bits(case)
    case.end()


def check_dropped(case):
    # Window, sink and evicting tokens of enabled layers
    case.mark("DROPPED: tokens of enabled layers set no bit", after=on_idle(2))
    case.read(REG_DROPPED)
    for layer in range(8):
        case.configure(layer, 256 + 8 * layer, 2, 1)
    for layer in range(8):
        fill_layer(case, layer, 4, after=on_idle(0) if layer == 0 else None)
    case.read(REG_DROPPED, after=on_idle(0))

    # Disable one layer at a time and drop a token, then let enabled layers append
    case.mark("DROPPED: a drop sets the bit of its layer")
    order = (5, 0, 3, 7, 1, 6, 2, 4)
    for position, layer in enumerate(order):
        case.write(reg_control(layer), 2, after=on_idle(0))
        case.append(layer, after=on_idle(0))
        case.read(REG_DROPPED, after=on_idle(0))
        for other in order[position + 1:position + 3]:
            case.append(other)
        case.gather(layer)
        case.read(REG_DROPPED, after=on_idle(0))

    # Unmapped neighbours leave the bits
    case.mark("DROPPED: identity and unmapped neighbours", after=on_idle(0))
    case.read(REG_ID)
    for address in (0x00C, 0x009, 0x00A, 0x00B, 0x408, 0x808):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(REG_DROPPED)

    # A clear and a disable leave the bit of their layer
    case.mark("DROPPED: clears and disables leave the bits")
    for layer in (2, 5):
        clear = case.configure(layer, 256 + 8 * layer, 2, 1, after=on_idle(0))
        case.gather(layer, after=on_event(clear))
        case.read(REG_DROPPED, after=on_idle(0))
    disable = case.write(reg_control(2), 2, after=on_idle(0))
    case.gather(2, after=on_event(disable))
    case.read(REG_DROPPED, after=on_idle(0))
    case.write(reg_control(6), 2)
    case.read(REG_DROPPED, after=on_idle(0))

    # Writes of 1 clear, and zeros, bits 31:8 and writes without strobe 0 leave the bits
    case.mark("DROPPED: writes that clear and that do not")
    for data, strobes in [(0x08, 0xF), (0x00, 0xF), (0xFFFFFF00, 0xF), (0xFF, 0xE), (0xFF, 0x0), (0xFF, 0x2),
                          (0xFF, 0xC), (0xA5, 0xF), (0x02, 0x1), (0xFFFFFF41, 0x1), (0xFFFFFFFF, 0xF)]:
        case.write(REG_DROPPED, data, strobes=strobes)
        case.read(REG_DROPPED)

    # Clearing writes accepted from before to after the meeting cycle t-1 of a drop of layer 6. The
    # append starts 1 or 2 cycles after the anchor, so that t takes either parity against the
    # reg_clk edges at which the write is accepted.
    case.mark("DROPPED: clearing writes against a drop", after=on_idle(2))
    for lead in (1, 2):
        for delay in range(lead + DROPPED_WRITE_DELAYS[0], lead + DROPPED_WRITE_DELAYS[1]):
            anchor = case.read(REG_ID, after=on_idle(0))
            append = case.append(6, after=on_event(anchor, lead))
            write = case.write(REG_DROPPED, 1 << 6, after=on_event(anchor, delay))
            case.read(REG_DROPPED, after=on_idle(0), timing=(DROPPED_WRITE_TIMED, append, write, 6))

    # Reads accepted from before to after t of a drop of layer 1
    case.mark("DROPPED: reads against a drop", after=on_idle(2))
    for lead in (1, 2):
        for delay in range(lead + DROPPED_READ_DELAYS[0], lead + DROPPED_READ_DELAYS[1]):
            clear = case.write(REG_DROPPED, 1 << 1, after=on_idle(0))
            append = case.append(1, after=on_event(clear, lead))
            case.read(REG_DROPPED, after=on_event(clear, delay), timing=(DROPPED_READ_TIMED, append, 0, 1))

    # A read presented with a write, which goes first, and a clearing write presented while a
    # read is in progress, each accepted from before to after the edge cycle of a drop. The
    # sequencer dispatches in order, so the earlier of append and access comes first.
    case.mark("DROPPED: accesses queued behind another", after=on_idle(2))
    for lead in (1, 2):
        for delay in range(*DROPPED_QUEUED_DELAYS):
            clear = case.write(REG_DROPPED, 1 << 3, after=on_idle(0))
            start = lead + DROPPED_QUEUED_SHIFT
            if delay > start:
                append = case.append(3, after=on_event(clear, start))
            else:
                append = len(case.commands) + 1
            case.write_then_read(reg_base(3), 256 + 8 * 3, REG_DROPPED, after=on_event(clear, delay),
                                 timing=(DROPPED_READ_TIMED, append, 0, 3))
            if delay <= start and case.append(3, after=on_event(clear, start)) != append:
                raise ValueError("%s: the queued read checks the wrong append" % case.name)
    for lead in (1, 2):
        for delay in range(*DROPPED_QUEUED_DELAYS):
            anchor = case.read(REG_ID, after=on_idle(0))
            start = lead + DROPPED_QUEUED_SHIFT
            if delay > start:
                append = case.append(4, after=on_event(anchor, start))
            both = case.read_then_write(REG_ID, REG_DROPPED, 1 << 4, after=on_event(anchor, delay))
            if delay <= start:
                append = case.append(4, after=on_event(anchor, start))
            case.read(REG_DROPPED, after=on_idle(0), timing=(DROPPED_WRITE_TIMED, append, both, 4))
    case.write(REG_DROPPED, 0xFF, after=on_idle(0))
    case.read(REG_DROPPED)


def check_again(case):
    # Disable layer 5, the one left enabled, so that every token is dropped
    case.mark("AGAIN: identity, no bit set", after=on_idle(2))
    case.read(REG_ID)
    case.write(reg_control(5), 2)
    case.write(REG_DROPPED, 0x1FF, strobes=0x3)
    case.read(REG_DROPPED)
    case.read(REG_STATUS)

    # ANY with each bit alone
    case.mark("ANY: each bit alone")
    for layer in range(km.LAYERS):
        case.append(layer, after=on_idle(0))
        case.read(REG_STATUS, after=on_idle(0))
        case.write(REG_DROPPED, 1 << layer)
        case.read(REG_STATUS)

    # A first drop, drops of two other layers in consecutive tokens, then two drops of one layer
    case.mark("AGAIN: first drops leave it, a repeat drop sets it")
    case.append(3, after=on_idle(0))
    case.read(REG_DROPPED, after=on_idle(0))
    case.read(REG_STATUS)
    case.append(6, after=on_idle(0))
    case.append(0)
    case.read(REG_DROPPED, after=on_idle(0))
    case.read(REG_STATUS)
    case.append(1, after=on_idle(0))
    case.append(1)
    case.read(REG_DROPPED, after=on_idle(0))
    case.read(REG_STATUS)

    # Writes that leave AGAIN, then clears of some bits and of AGAIN alone
    case.mark("AGAIN and ANY: writes that keep and that clear")
    for data, strobes in [(0x100, 0x1), (0x100, 0xD), (0xFFFFFE00, 0xF), (0x100, 0x0), (0x48, 0x1),
                          (0x1FF, 0x2)]:
        case.write(REG_DROPPED, data, strobes=strobes)
        case.read(REG_DROPPED)
        case.read(REG_STATUS)

    # Clear bits 7:0 with AGAIN set, so that ANY reads 0 beside it, then AGAIN
    case.append(1, after=on_idle(0))
    case.read(REG_DROPPED, after=on_idle(0))
    for data, strobes in [(0x03, 0x1), (0x100, 0x2)]:
        case.write(REG_DROPPED, data, strobes=strobes)
        case.read(REG_DROPPED)
        case.read(REG_STATUS)

    # STATUS reads from before to after t of a first drop of layer 2
    case.mark("ANY: reads against a first drop", after=on_idle(2))
    for lead in (1, 2):
        for delay in range(lead + DROPPED_READ_DELAYS[0], lead + DROPPED_READ_DELAYS[1]):
            clear = case.write(REG_DROPPED, 0x1FF, strobes=0x3, after=on_idle(0))
            append = case.append(2, after=on_event(clear, lead))
            case.read(REG_STATUS, after=on_event(clear, delay), overlap=True,
                      timing=(DROPPED_ANY_READ_TIMED, append, 0, 2))

    # DROPPED reads from before to after t of a repeat drop of layer 2, AGAIN cleared first
    case.mark("AGAIN: reads against a repeat drop", after=on_idle(2))
    case.append(2)
    for lead in (1, 2):
        for delay in range(lead + DROPPED_READ_DELAYS[0], lead + DROPPED_READ_DELAYS[1]):
            clear = case.write(REG_DROPPED, 0x100, strobes=0x2, after=on_idle(0))
            append = case.append(2, after=on_event(clear, lead))
            case.read(REG_DROPPED, after=on_event(clear, delay),
                      timing=(DROPPED_AGAIN_READ_TIMED, append, 0, 2))

    # Clearing writes of AGAIN from before to after the meeting cycle t-1 of a repeat drop
    case.mark("AGAIN: clearing writes against a repeat drop", after=on_idle(2))
    case.append(7)
    for lead in (1, 2):
        for delay in range(lead + DROPPED_WRITE_DELAYS[0], lead + DROPPED_WRITE_DELAYS[1]):
            anchor = case.read(REG_ID, after=on_idle(0))
            append = case.append(7, after=on_event(anchor, lead))
            write = case.write(REG_DROPPED, 0x100, strobes=0x2, after=on_event(anchor, delay))
            case.read(REG_DROPPED, after=on_idle(0), timing=(DROPPED_AGAIN_WRITE_TIMED, append, write, 7))

    # Clearing writes of bit 4 against a repeat drop of layer 4. A drop and a clear of AGAIN come
    # first, as the write may leave bit 4 at 0.
    case.mark("AGAIN: clearing writes of the layer's bit against a repeat drop", after=on_idle(2))
    for lead in (1, 2):
        for delay in range(lead + DROPPED_WRITE_DELAYS[0], lead + DROPPED_WRITE_DELAYS[1]):
            case.append(4, after=on_idle(0))
            case.write(REG_DROPPED, 0x100, strobes=0x2, after=on_idle(0))
            anchor = case.read(REG_ID)
            append = case.append(4, after=on_event(anchor, lead))
            write = case.write(REG_DROPPED, 1 << 4, after=on_event(anchor, delay))
            case.read(REG_DROPPED, after=on_idle(0), timing=(DROPPED_LAYER_AGAIN_TIMED, append, write, 4))
    case.write(REG_DROPPED, 0x1FF, strobes=0x3, after=on_idle(0))
    case.read(REG_DROPPED)
    case.read(REG_STATUS)


def check_kept_bits(case):
    # A partial write keeps each bit of the other bytes at 1 as at 0, in every layer
    case.mark("layer settings: partial writes keep the other bytes", after=on_idle(2))
    for layer in range(km.LAYERS):
        for strobes in (0x1, 0x2, 0xC):
            for kept in (0xFFFFFFFF, 0x00000000):
                for address in (reg_base(layer), reg_length(layer), reg_sinks(layer)):
                    case.write(address, kept)
                    case.write(address, kept ^ 0xFFFFFFFF, strobes=strobes)
                    case.read(address)

    # Write the frequency words from the top down, so that a write to a lower word that also
    # loads a higher one is seen
    case.mark("frequency words written from the top down")
    for m in reversed(range(km.PAIRS)):
        case.write(reg_frequency(m), case.random.getrandbits(32))
    for m in range(km.PAIRS):
        case.read(reg_frequency(m))


def special_bf16(rng):
    specials = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x7F80,
                0xFF80, 0x7FC0, 0x7F81, 0xFFFF, 0x3F80, 0xBF80, 0x0100, 0x00FF, 0x7E80]
    roll = rng.random()
    if roll < 0.15:
        return rng.choice(specials)
    if roll < 0.45:
        return rng.getrandbits(16)
    return rng.choice((0, 0x8000)) | rng.randrange(0x3000, 0x4080)


def run_rotation(case):
    rng = case.random
    case.mark("setup: table of arbitrary coefficient words", after=on_idle(2))
    rows = []
    for _ in range(256):
        row = 0
        for slot in range(4):
            row |= special_bf16(rng) << (16 * slot)
        rows.append(row)
    case.load_table(rows)
    case.load_frequencies([rng.getrandbits(32) for _ in range(64)])

    # Sinks that hold every FP8 code
    case.mark("sinks with every FP8 code")
    clear = case.configure(0, 0, 1, 2)
    codes = list(range(256))
    for part in range(2):
        keys = codes[128 * part:128 * part + 128]
        token = km.Token(keys, [rng.randrange(256) for _ in range(128)])
        case.append(0, token, after=on_event(clear) if part == 0 else None)

    # Unrotated window keys of every code
    case.mark("window keys of every code, unrotated")
    clear = case.configure(1, 8, 4, 0, after=on_idle(0))
    for part in range(2):
        keys = codes[128 * part:128 * part + 128]
        rng.shuffle(keys)
        token = km.Token(keys, [rng.randrange(256) for _ in range(128)])
        case.append(1, token, after=on_event(clear) if part == 0 else None)
    case.gather(1, after=on_event(case.previous()))

    # Evictions through arbitrary coefficients
    case.mark("evictions through arbitrary coefficients")
    last = case.append(0, random_token(rng, any_codes=True))
    for index in range(120):
        append = case.append(0, random_token(rng, any_codes=index % 3 == 0),
                             after=on_event(last) if index else None)
        last = case.gather(0, after=on_event(append))
        if index % 40 == 39:
            case.load_frequencies([rng.getrandbits(32) for _ in range(64)], after=on_event(last))
            last = case.previous()
    case.read(reg_offset(0), after=on_event(last))

    # Quadrant walk with single-step frequency words
    case.mark("quadrant walk")
    steps = [(m * 37 + 1) << 21 for m in range(64)]
    case.load_frequencies(steps)
    clear = case.configure(2, 16, 1, 0)
    case.append(2, after=on_event(clear))
    last = case.previous()
    for index in range(40):
        append = case.append(2, random_token(rng), after=on_event(last))
        last = case.gather(2, after=on_event(append))

    # Back-to-back gathers through the arbitrary coefficients
    case.mark("back-to-back gathers", after=on_idle(2))
    for index, layer in enumerate([0, 1, 2, 0, 2, 1, 1, 0]):
        case.gather(layer, tight=index > 0)
    case.end()


def run_reset_async(case):
    offsets = (50, 250, 500, 750, 950)
    kinds = ("core", "register", "both")

    def pulse(delay, fall, rise, extra=0):
        # Hold a pin low from `fall` thousandths into clk cycle `delay` for at least 8 periods, and
        # raise it `rise` thousandths into its last cycle. The result is (delay, fall, span, rise).
        duration = 8000 + 1000 * extra + (rise - fall) % 1000
        end = 1000 * delay + fall + duration
        return delay, fall, end // 1000 - delay, end % 1000

    def reset(core=None, register=None, after=None):
        args = [0, 0, 0, 0, 1, 0, 0, 0, 0]
        if core is not None:
            args[2], args[5], args[0], args[6] = core
            case.model.core_reset()
            case.clear_state = {}
        if register is not None:
            args[3], args[7], args[1], args[8] = register
        case.cycle_estimate += 60 + sum(args[:4])
        index = case.command(OP_RESET, args, after, overlap=True)
        if core is not None:
            case.forget_history()
        return index

    def pulses(kind, delay, fall, rise, extra, shift):
        core = pulse(delay, fall, rise, extra) if kind != "register" else None
        register = None
        if kind == "register":
            register = pulse(delay, fall, rise, extra)
        elif kind == "both":
            register = pulse(max(0, delay + shift), offsets[(offsets.index(fall) + 2) % 5],
                             offsets[(offsets.index(rise) + 1) % 5], extra)
        return dict(core=core, register=register)

    def traffic(after):
        case.configure(0, 0, 16, 1, after=after)
        case.configure(1, 64, 4, 0)
        fill_layer(case, 0, 10, after=on_idle(0))
        fill_layer(case, 1, 4)

    standard_setup(case)

    # Cut traffic with each reset alone and both, at every offset. A gather streams, an evicting
    # append runs and a register write is in flight, and accesses follow in the first cycle after.
    case.mark("asynchronous resets in mid-traffic", after=on_idle(2))
    traffic(on_idle(0))
    for index in range(30):
        kind = kinds[index % 3]
        step = index // 3
        fall = offsets[step % 5]
        rise = offsets[(2 * step + index) % 5]
        extra = 0 if step < 5 else (1, 3, 6, 12, 20)[step - 5]
        delay = 12 + (7 * index) % 29
        address = reg_base(5 + index % 3)
        old = case.model.staged_base[5 + index % 3]
        new = (0x40 + 9 * index) & 0x1FF
        case.mark("mid-traffic %s reset %d" % (kind, step), after=on_idle(2))
        gather = case.gather(0)
        case.append(1, gap=2, after=on_start(gather, 0))
        pulse_index = reset(after=on_start(gather, 0),
                            **pulses(kind, delay, fall, rise, extra, (-5, -1, 0, 2, 6)[step % 5]))
        case.write(address, new, after=on_start(pulse_index, delay - 8 + index % 12), order=index % 3,
                   lead=1, responses=ALL_OKAY if kind == "register" else OKAY_OR_SLVERR, apply=False,
                   overlap=True)

        # Access every port in the first cycle after the reset
        case.read(REG_ID, after=on_event(pulse_index), overlap=True)
        case.read(reg_length(0), overlap=True)
        case.read(reg_sinks(0), overlap=True)
        case.read(REG_STATUS, overlap=True)
        case.gather(0, after=on_event(pulse_index), overlap=True)
        case.beat(2, case.random.getrandbits(512), False, after=on_event(pulse_index), overlap=True)
        case.append(2, overlap=True)

        # Settle the write, then refill and check the windows
        case.read(address, after=on_idle(0), alternative=new, mask=km.MASK32)
        case.write(address, old)
        if kind != "register":
            traffic(on_idle(0))
        case.gather(0, after=on_idle(0))
        case.gather(1)

    # Cut a register transfer in every clk cycle and at every offset, through the address alone, the
    # data alone, the accept, the core access and a held response, and the same for a read
    case.mark("asynchronous resets in each cycle of a register transfer", after=on_idle(2))
    transfers = (("write, address first", dict(order=1, lead=2, bready_delay=2)),
                 ("write, data first", dict(order=2, lead=1)),
                 ("read", dict(rready_delay=2)))
    count = 0
    for kind in kinds:
        for name, options in transfers:
            case.mark("%s reset in each cycle of a %s" % (kind, name), after=on_idle(2))
            for step in range(24):
                for position, fall in enumerate(offsets):
                    count += 1
                    rise = offsets[(step + 2 * position) % 5]
                    extra = 2 if count % 7 == 0 else 0
                    shift = (0, 1, -1, 3, -3)[(step + position) % 5]
                    old = case.model.frequency[9]
                    new = (0x01010101 * (count % 200 + 1) + 0x5A) & km.MASK32
                    responses = ALL_OKAY if kind == "register" else OKAY_OR_SLVERR
                    if name == "read":
                        transfer = case.read(REG_ID, after=on_idle(1), responses=responses, **options)
                    else:
                        transfer = case.write(reg_frequency(9), new, after=on_idle(1), responses=responses,
                                              apply=False, **options)
                    pulse_index = reset(after=on_start(transfer, 0),
                                        **pulses(kind, step, fall, rise, extra, shift))
                    case.read(REG_ID, after=on_event(pulse_index), overlap=True)
                    if kind != "register" and position == 0:
                        case.gather(0, after=on_event(pulse_index), overlap=True)
                    if name != "read":
                        case.read(reg_frequency(9), after=on_idle(0), alternative=new, mask=km.MASK32)
                        case.write(reg_frequency(9), old if kind == "register" else 0)

    # Cut a table read that waits for a rewrite with each reset. The next access must get its own
    # response and not that of the table read.
    case.mark("asynchronous resets while a table read waits for a rewrite", after=on_idle(2))
    case.write(REG_TABLE_ADDRESS, 0, after=on_idle(0))
    previous = "core"
    for index, kind in enumerate(("register", "core", "both", "register", "core", "both")):
        if previous != "register":
            case.configure(1, 64, 4, 0, after=on_idle(0))
            fill_layer(case, 1, 4, after=on_idle(0))
        append = case.append(1, hold_beat=3, after=on_idle(2))
        read = case.read(REG_TABLE_READ_LOW, after=on_hold(append, 4),
                         responses=ALL_OKAY if kind == "register" else OKAY_OR_SLVERR)
        fall = offsets[index % 5]
        pulse_index = reset(after=on_start(read, 0),
                            **pulses(kind, 10 + 5 * index, fall, offsets[(index + 3) % 5], index % 2, 2))
        case.read(REG_ID, after=on_event(pulse_index), overlap=True)
        case.read(REG_TABLE_READ_LOW, after=on_idle(0))
        case.gather(1, after=on_idle(0))
        previous = kind
    case.end()


RUNS = [
    ("workload", run_workload),
    ("back_to_back", run_back_to_back),
    ("evict", run_evict),
    ("wrap", run_wrap),
    ("sinks", run_sinks),
    ("clear", run_clear),
    ("reset_traffic", run_reset_traffic),
    ("reset_min", run_reset_min),
    ("registers", run_registers),
    ("rotation", run_rotation),
    ("admission", run_admission),
    ("reset_async", run_reset_async),
]


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases into tests/cases, or tests/cases_n2 "
                                                 "for the two-rotator grade.")
    parser.add_argument("--rotators", type=int, choices=km.GRADE_ROTATORS, default=4,
                        help="rotators of each partition: 4 for kvc_top, 2 for kvc_top_n2")
    parser.add_argument("--out", help="folder of the cases (default: by the grade)")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    options = parser.parse_args()
    out = options.out
    if out is None:
        folder = "cases" if options.rotators == 4 else "cases_n2"
        out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", folder)
    os.makedirs(out, exist_ok=True)
    for seed, (name, builder) in enumerate(RUNS):
        if options.runs and name not in options.runs:
            continue
        print("writing run %s, %d rotators" % (name, options.rotators))
        case = Case(name, 1000 + seed, rotators=options.rotators)
        builder(case)
        text, cycle_limit = case.file_text()
        path = os.path.join(out, name + ".hex")
        with open(path, "w") as handle:
            handle.write(text)
        print("  %d commands, %d words, %d expected beats, cycle limit %d" % (
            len(case.commands), len(case.words), case.beats, cycle_limit))


if __name__ == "__main__":
    main()
