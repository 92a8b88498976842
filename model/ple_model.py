#!/usr/bin/env python3
# =============================================================================
# ple_model.py    Bit-exact reference model of the position-loop engine
# =============================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass, field
from typing import NamedTuple

# =============================================================================
# Sizes and encodings
# =============================================================================

ACTUATORS = 36
COLUMNS = 672
FRAME_BEATS = 168
ROW_WORDS = 168
SAMPLE_BEATS = 9
TICK_CYCLES = 2300
BUFFER_BASE = (0, 256)

ACC_BITS = 40
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ACC_MIN = -(1 << (ACC_BITS - 1))

BACK_TO_BACK = 0xFFFF

OP_WRITE = 0x01
OP_READ = 0x02
OP_ENUMERATE = 0x03
BROADCAST = 255
STATUS_DONE = 0x01
STATUS_REFUSED = 0x02
READ_DATA_BYTE = 13
READ_STATUS_BYTE = 21

SPACE_RING = 0
SPACE_REGISTERS = 1
SPACE_COEFFICIENTS = 2
SPACE_GAINS = 3
SPACE_STATE = 4
SPACE_STEPS = 5

REG_CONTROL = 0
REG_ACTUATOR_BASE = 1
REG_SHIFTS = 2
REG_HOP_OFFSET = 3
REG_ALIGN = 4
REG_STATUS = 5
REG_FRAME_COUNT = 6

STATUS_FRAME_ERROR = 0x1
STATUS_WINDOW_MISS = 0x2
STATUS_PRODUCT_OVERRUN = 0x4
STATUS_ACC_OVERFLOW = 0x8

EVENT_APPLY = 0x1
EVENT_PRODUCT_START = 0x2


class Sizing(NamedTuple):
    lanes: int
    rows_per_lane: int
    banks_per_lane: int
    product_cycles: int
    product_ticks: int
    frame_cycles: int


def sizing(lanes):
    """Derived constants of the lane count (PT rounds the product plus fill and drain up to whole ticks)."""
    if lanes not in (4, 6, 12):
        raise ValueError(f"LANES must be 4, 6 or 12, not {lanes}")
    product_cycles = ACTUATORS * COLUMNS // lanes
    product_ticks = -(-(product_cycles + 100) // TICK_CYCLES)
    return Sizing(lanes, ACTUATORS // lanes, 12 // lanes, product_cycles,
                  product_ticks, TICK_CYCLES * product_ticks)


# =============================================================================
# Arithmetic
# =============================================================================

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_16(value):
    return sat(value, 16)


def sat_32(value):
    return sat(value, 32)


def asr(value, shift):
    """Arithmetic shift right, rounding towards minus infinity."""
    return value >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_beat(values):
    word = 0
    for j, value in enumerate(values):
        word |= unsigned(value, 16) << (16 * j)
    return word


def unpack_beat(word):
    return [signed(word >> (16 * j), 16) for j in range(4)]


def pack_beats(values):
    return [pack_beat(values[k:k + 4]) for k in range(0, len(values), 4)]


def pack_frame(steps):
    return pack_beats(steps[:COLUMNS])


def unpack_frame(beats):
    steps = []
    for word in beats:
        steps += unpack_beat(word)
    return steps


# =============================================================================
# Feedforward product
# =============================================================================

def row_result(coefficients, steps):
    """Accumulate one row in column order into the 40-bit accumulator.

    Returns (R, flag). The flag takes the sign of the first exact sum that
    leaves the 40-bit range and then holds, while the accumulator itself keeps
    adding with a 40-bit wrap. A set flag alone decides R, so a row that
    overflows and comes back into range still saturates.
    """
    acc = 0
    flag = 0
    for c in range(COLUMNS):
        exact = acc + coefficients[c] * steps[c]
        if flag == 0 and not ACC_MIN <= exact <= ACC_MAX:
            flag = 1 if exact > 0 else -1
        acc = signed(exact, ACC_BITS)
    if flag > 0:
        return ACC_MAX, flag
    if flag < 0:
        return ACC_MIN, flag
    return acc, 0


def lane_rows(lane, lanes=6):
    """Rows of one lane in the order it computes them."""
    rows_per_lane = sizing(lanes).rows_per_lane
    return [lane * rows_per_lane + k for k in range(rows_per_lane)]


def product(coefficients, steps, lanes=6):
    """All 36 row results of one frame, and whether any row overflowed."""
    results = [0] * ACTUATORS
    overflow = False
    for lane in range(lanes):
        for row in lane_rows(lane, lanes):
            results[row], flag = row_result(coefficients[row], steps)
            overflow |= flag != 0
    return results, overflow


def coefficient_bank(row, word, lanes=6):
    """Bank and bank address of coefficient word (row, word)."""
    size = sizing(lanes)
    lane = row // size.rows_per_lane
    k = row % size.rows_per_lane
    bank = lane * size.banks_per_lane + word % size.banks_per_lane
    address = k * (ROW_WORDS // size.banks_per_lane) + word // size.banks_per_lane
    return bank, address


def staging_words(results):
    """State memory words 36 to 63 as the product leaves them."""
    words = [0] * 28
    for r, value in enumerate(results):
        low = unsigned(value, 32)
        high = unsigned(value >> 32, 8)
        words[r // 2] |= low << (32 * (r % 2))
        words[18 + r // 8] |= high << (8 * (r % 8))
    return words


# =============================================================================
# Commit
# =============================================================================

@dataclass
class LoopState:
    cmd: list = field(default_factory=lambda: [0] * ACTUATORS)
    last: list = field(default_factory=lambda: [0] * ACTUATORS)
    ff: list = field(default_factory=lambda: [0] * ACTUATORS)

    def word(self, i):
        return (unsigned(self.cmd[i], 16)
                | unsigned(self.last[i], 16) << 16
                | unsigned(self.ff[i], 32) << 32)


def commit(state, results, steps, base):
    """Add the row results to ff and the own steps to cmd, both saturating.

    Actuators whose global number B + i is past 671 get no step, so their
    command holds while their feedforward still integrates.
    """
    for i in range(ACTUATORS):
        state.ff[i] = sat_32(state.ff[i] + results[i])
        if base + i < COLUMNS:
            state.cmd[i] = sat_16(state.cmd[i] + steps[base + i])


# =============================================================================
# PD law
# =============================================================================

class Gains(NamedTuple):
    kp: int
    kd: int
    bias: int
    limit: int


def gains_from_word(word):
    return Gains(signed(word, 16), signed(word >> 16, 16),
                 signed(word >> 32, 16), unsigned(word >> 48, 16))


def gains_to_word(kp, kd, bias, limit):
    return (unsigned(kp, 16) | unsigned(kd, 16) << 16
            | unsigned(bias, 16) << 32 | unsigned(limit, 16) << 48)


def split_shifts(value):
    return value & 0x1F, (value >> 8) & 0x1F


def pd_law(cmd, last, ff, sample, gains, gain_shift, ff_shift):
    """One actuator's force and new stored last error, before the loop enable."""
    e = cmd - sample
    d = e - last
    u = asr(gains.kp * e + gains.kd * d, gain_shift) + asr(ff, ff_shift) + gains.bias
    force = sat_16(max(-gains.limit, min(gains.limit, u)))
    return force, sat_16(e)


def pd_pass(state, gain_words, beats, shifts, loop_enable):
    """Forces of one tick from the sample beats accepted in its window.

    Beat n carries actuators 4n to 4n+3. Actuators of beats that never came
    get force 0 and keep their last error. Returns (9 force beats, window_miss).
    """
    gain_shift, ff_shift = split_shifts(shifts)
    forces = [0] * ACTUATORS
    for n, beat in enumerate(beats[:SAMPLE_BEATS]):
        for j, sample in enumerate(unpack_beat(beat)):
            i = 4 * n + j
            force, state.last[i] = pd_law(state.cmd[i], state.last[i], state.ff[i], sample,
                                          gains_from_word(gain_words[i]), gain_shift, ff_shift)
            forces[i] = force if loop_enable else 0
    window_miss = len(beats) != SAMPLE_BEATS
    return pack_beats(forces), window_miss


# =============================================================================
# Core: registers, memories and loop schedule
# =============================================================================

@dataclass
class Buffer:
    state: str = "free"
    steps: list = field(default_factory=list)


@dataclass
class Product:
    buffer: int
    results: list
    ticks_left: int


class Core:
    """Core domain at tick level: receiver, product, commit and PD pass.

    Each loop tick runs start_tick (apply, then product start), pd_pass with
    the tick's sample beats, and then offer_frame for every frame that the
    command stream delivers in the tick interval. A frame accepted in the
    interval of tick n waits from tick n+1, and a buffer freed at an apply
    tick is free again before any frame of that interval is offered.
    """

    def __init__(self, lanes=6):
        self.size = sizing(lanes)
        self.registers = [0] * 7
        self.gains = [0] * 64
        self.coefficients = [[0] * COLUMNS for _ in range(ACTUATORS)]
        self.loop = LoopState()
        self.staging = [0] * 28
        self.step_memory = [0] * 512
        self.buffers = [Buffer(), Buffer()]
        self.next_buffer = 0
        self.waiting = []
        self.running = None
        self.tick_index = -1
        self.align_pending = False

    # Registers

    @property
    def control(self):
        return self.registers[REG_CONTROL]

    @property
    def loop_enable(self):
        return bool(self.control & 1)

    @property
    def frame_enable(self):
        return bool(self.control & 2)

    @property
    def actuator_base(self):
        return self.registers[REG_ACTUATOR_BASE]

    @property
    def frame_count(self):
        return self.registers[REG_FRAME_COUNT]

    def set_status(self, bits):
        self.registers[REG_STATUS] |= bits

    def write_register(self, number, value):
        """Apply a register write and return False where it is refused."""
        masks = {REG_CONTROL: 0x3, REG_ACTUATOR_BASE: 0x3FC, REG_SHIFTS: 0x1F1F,
                 REG_HOP_OFFSET: 0xFFF, REG_ALIGN: 0xFFF}
        if number in masks:
            self.registers[number] = value & masks[number]
            if number == REG_ALIGN:
                self.align_pending = True
            return True
        if number == REG_STATUS:
            self.registers[REG_STATUS] &= ~value & 0xF
            return True
        return False

    # Coefficient words

    def coefficient_word(self, row, word):
        return pack_beat(self.coefficients[row][4 * word:4 * word + 4])

    def set_coefficient_word(self, row, word, value):
        self.coefficients[row][4 * word:4 * word + 4] = unpack_beat(value)

    def load_coefficient_words(self, words):
        for index, value in enumerate(words):
            self.set_coefficient_word(index // ROW_WORDS, index % ROW_WORDS, value)

    # Ring accesses

    def ring_read(self, space, address):
        """Word returned by a ring read, or None for an address that does not exist."""
        if space == SPACE_REGISTERS and address <= REG_FRAME_COUNT:
            return self.registers[address]
        if space == SPACE_COEFFICIENTS and coefficient_address_valid(address):
            return self.coefficient_word(address >> 8, address & 0xFF)
        if space == SPACE_GAINS and address < 64:
            return self.gains[address]
        if space == SPACE_STATE and address < 64:
            if address < ACTUATORS:
                return self.loop.word(address)
            return self.staging[address - ACTUATORS]
        if space == SPACE_STEPS and address < 512:
            return self.step_memory[address]
        return None

    def ring_write(self, space, address, value):
        """Apply a ring write and return False where it is refused."""
        if space == SPACE_REGISTERS and address <= REG_FRAME_COUNT:
            return self.write_register(address, value)
        if space == SPACE_COEFFICIENTS and coefficient_address_valid(address):
            self.set_coefficient_word(address >> 8, address & 0xFF, value)
            return True
        if space == SPACE_GAINS and address < 64:
            self.gains[address] = value
            return True
        return False

    # Loop schedule

    def start_tick(self):
        """Apply a finished product and start the next one. Returns the event bits."""
        events = 0
        if self.align_pending:
            self.tick_index = 0
            self.align_pending = False
        else:
            self.tick_index += 1

        if self.running is not None:
            self.running.ticks_left -= 1
            if self.running.ticks_left == 0:
                buffer = self.buffers[self.running.buffer]
                commit(self.loop, self.running.results, buffer.steps, self.actuator_base)
                buffer.state = "free"
                self.registers[REG_FRAME_COUNT] = (self.frame_count + 1) & 0xFFFF
                self.running = None
                events |= EVENT_APPLY

        if self.waiting and self.running is None and self.tick_index % self.size.product_ticks == 0:
            index = self.waiting.pop(0)
            buffer = self.buffers[index]
            buffer.state = "in product"
            results, overflow = product(self.coefficients, buffer.steps, self.size.lanes)
            if overflow:
                self.set_status(STATUS_ACC_OVERFLOW)
            self.staging = staging_words(results)
            self.running = Product(index, results, self.size.product_ticks)
            events |= EVENT_PRODUCT_START
        return events

    def pd_pass(self, beats):
        forces, window_miss = pd_pass(self.loop, self.gains, beats,
                                      self.registers[REG_SHIFTS], self.loop_enable)
        if window_miss:
            self.set_status(STATUS_WINDOW_MISS)
        return forces

    def buffer_free(self):
        return any(buffer.state == "free" for buffer in self.buffers)

    def can_accept_frame(self):
        return self.frame_enable and self.buffer_free()

    def offer_frame(self, beats):
        """Take one whole frame (the beats up to cmd_last) into a free buffer.

        Returns False when cmd_ready holds the frame back. The receiver takes
        the buffer after the one it filled last, or the other one when that is
        busy. A frame of other than 168 beats is written as far as 168 beats,
        then discarded, and its buffer freed.
        """
        if not self.can_accept_frame():
            return False
        index = self.next_buffer
        if self.buffers[index].state != "free":
            index = 1 - index
        self.next_buffer = 1 - index
        for b, beat in enumerate(beats[:FRAME_BEATS]):
            self.step_memory[BUFFER_BASE[index] + b] = beat
        if len(beats) != FRAME_BEATS:
            self.set_status(STATUS_FRAME_ERROR)
            return True
        self.buffers[index] = Buffer("full", unpack_frame(beats))
        self.waiting.append(index)
        return True


def coefficient_address_valid(address):
    return address >> 14 == 0 and (address >> 8) & 0x3F < ACTUATORS and address & 0xFF < ROW_WORDS


# =============================================================================
# Scenario
# =============================================================================

class CommandStream:
    """Frames as the testbench offers them, one after the other.

    Frame k is offered from the interval of its offer tick, or right after
    frame k-1 has been accepted when its offer is 0xFFFF (frame 0 must have a
    tick). A frame held back by cmd_ready stays offered into later intervals.
    """

    def __init__(self, frames, offers):
        if offers and offers[0] == BACK_TO_BACK:
            raise ValueError("frame 0 needs an offer tick")
        self.frames = frames
        self.offers = offers
        self.next = 0
        self.last_accepted = None

    def interval(self, core, tick):
        accepted = []
        while self.next < len(self.frames):
            offer = self.offers[self.next]
            start = self.last_accepted if offer == BACK_TO_BACK else offer
            if start is None or start > tick:
                break
            if not core.offer_frame(self.frames[self.next]):
                break
            accepted.append(self.next)
            self.last_accepted = tick
            self.next += 1
        return accepted


@dataclass
class ScenarioResult:
    forces: list
    events: list
    apply_ticks: list
    state: LoopState
    status: int


def run_scenario(core, frames, offers, samples, ticks=None, tail=2, limit=10000):
    """Run scenario ticks from tick 0 and return forces and events per tick.

    samples(tick, core) gives the tick's sample beats after its commit. With
    ticks None the run stops tail ticks after the last frame has applied.
    """
    if ticks is None and not frames:
        raise ValueError("a run without frames needs a tick count")
    core.align_pending = True
    stream = CommandStream(frames, offers)
    forces = []
    events = []
    apply_ticks = []
    tick = 0
    while True:
        if ticks is not None and tick == ticks:
            break
        if ticks is None and len(apply_ticks) == len(frames) and tick == apply_ticks[-1] + tail + 1:
            break
        if tick >= limit:
            raise RuntimeError("scenario did not finish")

        event = core.start_tick()
        if event & EVENT_APPLY:
            apply_ticks.append(tick)
        forces.append(core.pd_pass(samples(tick, core)))
        stream.interval(core, tick)
        events.append(event | core.frame_count << 16)
        tick += 1
    return ScenarioResult(forces, events, apply_ticks, core.loop, core.registers[REG_STATUS])


# =============================================================================
# Case files
# =============================================================================

HEADER = "// generated by model/gen_cases.py; do not edit"

CASE_FILES = ("config", "gains", "coef", "frames", "offer", "samples", "forces", "events")
CASE_DIGITS = {"config": 16, "gains": 16, "coef": 16, "frames": 16, "offer": 4,
               "samples": 16, "forces": 16, "events": 8}


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def setup_core(config, gains, coefficient_words):
    """Core state at scenario tick 0 after the testbench setup writes."""
    core = Core(lanes=config[7])
    core.gains[:len(gains)] = gains
    core.load_coefficient_words(coefficient_words)
    core.write_register(REG_ACTUATOR_BASE, config[1])
    core.write_register(REG_SHIFTS, config[2])
    core.write_register(REG_HOP_OFFSET, config[3])
    core.write_register(REG_ALIGN, config[6])
    core.write_register(REG_CONTROL, config[0])
    return core


def check_case(folder):
    """Rerun a case from its inputs and compare forces and events with its files."""
    missing = [name for name in CASE_FILES if not os.path.isfile(os.path.join(folder, name + ".hex"))]
    if missing:
        return [f"missing {', '.join(name + '.hex' for name in missing)}"]
    data = {name: read_hex(os.path.join(folder, name + ".hex")) for name in CASE_FILES}
    config = data["config"]
    ticks, frame_total = config[4], config[5]
    frames = [data["frames"][k * FRAME_BEATS:(k + 1) * FRAME_BEATS] for k in range(frame_total)]
    samples = data["samples"]

    core = setup_core(config, data["gains"], data["coef"])
    result = run_scenario(core, frames, data["offer"],
                          lambda tick, _: samples[tick * SAMPLE_BEATS:(tick + 1) * SAMPLE_BEATS],
                          ticks=ticks)
    forces = [beat for beats in result.forces for beat in beats]
    errors = []
    for name, values in (("forces", forces), ("events", result.events)):
        if values != data[name]:
            first = next((n for n, (a, b) in enumerate(zip(values, data[name])) if a != b),
                         min(len(values), len(data[name])))
            errors.append(f"{name}.hex differs from the model at line {first + 2}")
    return errors


# =============================================================================
# Ring packets
# =============================================================================

def write_packet(node, space, address, words):
    packet = [OP_WRITE, node, space, address >> 8 & 0xFF, address & 0xFF,
              len(words) >> 8 & 0xFF, len(words) & 0xFF]
    for word in words:
        packet += list(word.to_bytes(8, "big"))
    return packet + [0]


def read_packet(node, space, address, filler=0):
    return [OP_READ, node, space, address >> 8 & 0xFF, address & 0xFF] + [filler] * 16 + [0]


def enumerate_packet(number=0):
    return [OP_ENUMERATE, number, 0]


def ring_stream(packets, gap=1):
    """Ring samples (frame, data) for packets sent with gap idle bytes after each."""
    stream = []
    for packet in packets:
        stream += [(1, byte) for byte in packet]
        stream += [(0, 0)] * gap
    return stream


def next_address(space, address):
    """Address of the next word of a burst.

    Coefficient word 167 of a row is followed by word 0 of the next row, and
    every other address counts up by one in 16 bits.
    """
    if space == SPACE_COEFFICIENTS and address & 0xFF == ROW_WORDS - 1:
        return ((address & 0xFF00) + 0x100) & 0xFFFF
    return (address + 1) & 0xFFFF


def packet_words(packet):
    """Split a returned read packet into its data word and status byte."""
    return int.from_bytes(bytes(packet[READ_DATA_BYTE:READ_DATA_BYTE + 8]), "big"), packet[READ_STATUS_BYTE]


# =============================================================================
# Ring node
# =============================================================================

@dataclass
class PacketState:
    index: int = 0
    opcode: int = 0
    node: int = 0
    space: int = 0
    address: int = 0
    count: int = 0
    word: int = 0
    addressed: bool = False
    refused: bool = False
    applied: int = 0
    data_ready: int = None
    data: bytes = b""
    served: bool = False
    finished: bool = False


class RingNode:
    """One node of the ring, byte by byte in ring_clk edges.

    The core's response timing is given as bridge_cycles, the ring cycles from
    the edge that starts a core access until its acknowledge (and read data)
    is back at the node, during which the bridge is busy. It is an integer or
    a function of (space, address, write). core_ready is a flag or a function
    of the ring edge.
    """

    def __init__(self, core=None, core_ready=True, bridge_cycles=4):
        self.core = core if core is not None else Core()
        self.core_ready = core_ready
        self.bridge_cycles = bridge_cycles
        self.node_number = 0
        self.refused_count = 0
        self.packet_errors = 0
        self.bridge_free_at = 0

    def run(self, stream):
        """Bytes the node drives for the given input samples.

        Output n+1 is the input sampled at edge n, with the node's own bytes
        put in. Output 0 is the idle value after reset.
        """
        output = [(0, 0)]
        packet = None
        for edge, (frame, data) in enumerate(stream):
            if not frame:
                if packet is not None and not packet.finished:
                    self.packet_errors = min(self.packet_errors + 1, 255)
                packet = None
                output.append((0, data))
                continue
            if packet is None:
                packet = PacketState()
            output.append((1, self.take_byte(packet, edge, data)))
        return output

    # Byte handling

    def take_byte(self, packet, edge, data):
        index = packet.index
        packet.index += 1
        if index == 0:
            packet.opcode = data
            packet.finished = data not in (OP_WRITE, OP_READ, OP_ENUMERATE)
            return data
        if packet.opcode == OP_WRITE:
            return self.write_byte(packet, index, edge, data)
        if packet.opcode == OP_READ:
            return self.read_byte(packet, index, edge, data)
        if packet.opcode == OP_ENUMERATE:
            return self.enumerate_byte(packet, index, data)
        return data

    def header_byte(self, packet, index, data):
        if index == 1:
            packet.node = data
        elif index == 2:
            packet.space = data
        elif index == 3:
            packet.address = data << 8
        elif index == 4:
            packet.address |= data

    def write_byte(self, packet, index, edge, data):
        if index <= 4:
            self.header_byte(packet, index, data)
            packet.addressed = packet.node in (self.node_number, BROADCAST)
            return data
        if index == 5:
            packet.count = data << 8
            return data
        if index == 6:
            packet.count |= data
            return data
        status_index = 7 + 8 * packet.count
        if index < status_index:
            packet.word = (packet.word << 8 | data) & ((1 << 64) - 1)
            if (index - 7) % 8 == 7:
                if packet.addressed:
                    if self.access(packet.space, packet.address, True, packet.word, edge) is None:
                        packet.refused = True
                    else:
                        packet.applied += 1
                packet.address = next_address(packet.space, packet.address)
                packet.word = 0
            return data
        if index == status_index:
            packet.finished = True
            if packet.addressed:
                if packet.refused:
                    data |= STATUS_REFUSED
                elif packet.applied == packet.count:
                    data |= STATUS_DONE
        return data

    def read_byte(self, packet, index, edge, data):
        if index <= 4:
            self.header_byte(packet, index, data)
            if index == 4:
                packet.addressed = packet.node == self.node_number
                if packet.addressed:
                    result = self.access(packet.space, packet.address, False, 0, edge)
                    if result is None:
                        packet.refused = True
                    else:
                        value, packet.data_ready = result
                        packet.data = value.to_bytes(8, "big")
            return data
        if index == READ_DATA_BYTE and packet.addressed and not packet.refused:
            if packet.data_ready <= edge:
                packet.served = True
            else:
                packet.refused = True
                self.count_refusal()
        if READ_DATA_BYTE <= index < READ_STATUS_BYTE:
            return packet.data[index - READ_DATA_BYTE] if packet.served else data
        if index == READ_STATUS_BYTE:
            packet.finished = True
            if packet.served:
                data |= STATUS_DONE
            if packet.refused:
                data |= STATUS_REFUSED
        return data

    def enumerate_byte(self, packet, index, data):
        if index == 1:
            self.node_number = data
            return (data + 1) & 0xFF
        if index == 2:
            packet.finished = True
            return data | STATUS_DONE
        return data

    # Accesses

    def count_refusal(self):
        self.refused_count = min(self.refused_count + 1, 255)

    def ready(self, edge):
        return self.core_ready(edge) if callable(self.core_ready) else self.core_ready

    def latency(self, space, address, write):
        if callable(self.bridge_cycles):
            return self.bridge_cycles(space, address, write)
        return self.bridge_cycles

    def access(self, space, address, write, value, edge):
        """Start one word access at a ring edge.

        Returns None when refused, else (read value, edge from which the data
        is back). The node decodes addresses itself, so an access to a missing
        or read-only word is refused without taking the bridge.
        """
        result = self.local_access(address, write, value, edge) if space == SPACE_RING \
            else self.core_access(space, address, write, value, edge)
        if result is None:
            self.count_refusal()
        return result

    def local_access(self, address, write, value, edge):
        if write:
            if address == 2:
                self.refused_count = 0
            elif address == 3:
                self.packet_errors = 0
            else:
                return None
            return 0, edge
        if address == 0:
            return self.node_number, edge
        if address == 1:
            return int(self.ready(edge)) | int(edge >= self.bridge_free_at) << 1, edge
        if address == 2:
            return self.refused_count, edge
        if address == 3:
            return self.packet_errors, edge
        return None

    def core_access(self, space, address, write, value, edge):
        if not self.ready(edge) or edge < self.bridge_free_at:
            return None
        if not core_address_valid(space, address, write):
            return None
        self.bridge_free_at = edge + self.latency(space, address, write)
        if write:
            if not self.core.ring_write(space, address, value):
                return None
            return 0, self.bridge_free_at
        return self.core.ring_read(space, address), self.bridge_free_at


def core_address_valid(space, address, write):
    if space == SPACE_REGISTERS:
        return address < REG_FRAME_COUNT if write else address <= REG_FRAME_COUNT
    if space == SPACE_COEFFICIENTS:
        return coefficient_address_valid(address)
    if space == SPACE_GAINS:
        return address < 64
    if space == SPACE_STATE:
        return not write and address < 64
    if space == SPACE_STEPS:
        return not write and address < 512
    return False


# =============================================================================
# Self-test
# =============================================================================

def self_test():
    failures = []

    def check(name, condition):
        print(f"{'PASS' if condition else 'FAIL'}  {name}")
        if not condition:
            failures.append(name)

    # Arithmetic
    check("sat_16(32000 + 1000) = 32767", sat_16(32000 + 1000) == 32767)
    check("sat_16(-32000 - 1000) = -32768", sat_16(-32000 - 1000) == -32768)
    check("-1 >>> 8 = -1", asr(-1, 8) == -1)
    check("-257 >>> 8 = -2", asr(-257, 8) == -2)

    # Row results
    result, flag = row_result([-32768] * COLUMNS, [-32768] * COLUMNS)
    check("672 x (-32768) x (-32768) saturates to 2^39 - 1 with overflow", result == ACC_MAX and flag == 1)
    result, flag = row_result([32767] * COLUMNS, [-32768] * COLUMNS)
    check("672 x 32767 x (-32768) saturates to -2^39 with overflow", result == ACC_MIN and flag == -1)
    result, flag = row_result([-32768] * 512 + [0] * 160, [-32768] * COLUMNS)
    check("row sum of exactly 2^39 overflows", result == ACC_MAX and flag == 1)
    result, flag = row_result([-32768] * 511 + [0] * 161, [-32768] * COLUMNS)
    check("row sum of 2^39 - 2^30 stays exact", result == ACC_MAX - (1 << 30) + 1 and flag == 0)
    result, flag = row_result([-32768] * 520 + [32767] * 152, [-32768] * COLUMNS)
    check("overflow flag holds when the sum returns into range", result == ACC_MAX and flag == 1)

    # Feedforward resolution
    coefficients = [100] + [0] * (COLUMNS - 1)
    steps = [1] * COLUMNS
    state = LoopState()
    for _ in range(1000):
        results = [row_result(coefficients, steps)[0]] * ACTUATORS
        commit(state, results, steps, 0)
    check("1000 frames of 100 x 1 with ff_shift 8 give ff >>> 8 = 390", asr(state.ff[0], 8) == 390)
    check("1000 steps of 1 give cmd = 1000", state.cmd[0] == 1000)

    # Commit limits
    state = LoopState()
    state.cmd[0] = 32000
    state.ff[0] = (1 << 31) - 10
    commit(state, [100] + [0] * 35, [1000] * COLUMNS, 0)
    check("commit saturates cmd and ff", state.cmd[0] == 32767 and state.ff[0] == (1 << 31) - 1)
    state = LoopState()
    commit(state, [0] * ACTUATORS, list(range(COLUMNS)), 648)
    check("base 648 gives steps to actuators 0 to 23 only",
          state.cmd[:24] == list(range(648, 672)) and state.cmd[24:] == [0] * 12)

    # PD law
    gains = Gains(kp=3, kd=-2, bias=5, limit=1000)
    force, last = pd_law(100, 40, -300, 80, gains, 1, 4)
    check("PD law example gives force 36", force == 36 and last == 20)
    force, last = pd_law(-32768, 0, 0, 32767, Gains(32767, 32767, 0, 65535), 0, 0)
    check("PD law clamps to -32768 and saturates the last error", force == -32768 and last == -32768)
    force, _ = pd_law(0, 0, 0, 0, Gains(0, 0, 500, 20), 0, 0)
    check("force limit of 20 clamps a bias of 500", force == 20)

    # Missing beats and loop enable
    state = LoopState()
    state.last = [7] * ACTUATORS
    gain_words = [gains_to_word(1, 0, 0, 65535)] * ACTUATORS
    beats = [pack_beat([-10, -10, -10, -10])] * 5
    forces, miss = pd_pass(state, gain_words, beats, 0, True)
    values = unpack_frame(forces)
    check("missing beats give force 0 and keep the last error",
          miss and values[:20] == [10] * 20 and values[20:] == [0] * 16
          and state.last[:20] == [10] * 20 and state.last[20:] == [7] * 16)
    state = LoopState()
    forces, miss = pd_pass(state, gain_words, [pack_beat([-10] * 4)] * 9, 0, False)
    check("loop enable clear gives zero forces and updates the last error",
          not miss and forces == [0] * 9 and state.last == [10] * ACTUATORS)

    # Frame and its negation
    rng = random.Random(7)
    core = Core()
    core.coefficients = [[rng.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ACTUATORS)]
    core.gains[:ACTUATORS] = [gains_to_word(100, 50, 0, 65535)] * ACTUATORS
    core.write_register(REG_ACTUATOR_BASE, 36)
    core.write_register(REG_SHIFTS, 0x100A)
    core.write_register(REG_CONTROL, 3)
    first = [rng.randint(-2000, 2000) for _ in range(COLUMNS)]
    second = [rng.randint(-2000, 2000) for _ in range(COLUMNS)]
    frames = [pack_frame(first), pack_frame(second), pack_frame([-s for s in second])]
    snapshots = {}

    def samples(tick, model):
        snapshots[tick] = (list(model.loop.cmd), list(model.loop.ff))
        return [pack_beat(model.loop.cmd[4 * n:4 * n + 4]) for n in range(SAMPLE_BEATS)]

    result = run_scenario(core, frames, [0, 5, BACK_TO_BACK], samples)
    before = snapshots[result.apply_ticks[0]]
    check("schedule applies at ticks 4, 8 and 10", result.apply_ticks == [4, 8, 10])
    check("a frame and its negation return cmd and ff exactly",
          snapshots[result.apply_ticks[2]] == before and before != snapshots[result.apply_ticks[1]])

    # Step storm schedule
    core = Core()
    core.write_register(REG_CONTROL, 3)
    frames = [pack_frame([0] * COLUMNS)] * 8
    result = run_scenario(core, frames, [0] + [BACK_TO_BACK] * 7, lambda tick, model: [0] * 9)
    starts = [n for n, event in enumerate(result.events) if event & EVENT_PRODUCT_START]
    check("step storm starts products at ticks 2 to 16 and applies at 4 to 18",
          starts == list(range(2, 17, 2)) and result.apply_ticks == list(range(4, 19, 2)))
    check("step storm runs 21 ticks", len(result.events) == 21 and result.events[-1] >> 16 == 8)

    # Lane count 12 and 4
    check("PT is 1, 2 and 3 at 12, 6 and 4 lanes",
          [sizing(lanes).product_ticks for lanes in (12, 6, 4)] == [1, 2, 3])
    check("coefficient word 167 of row 35 sits in bank 11 at 503 with 6 lanes",
          coefficient_bank(35, 167) == (11, 503))

    # Ring: coefficient burst, reads and refusals
    core = Core()
    node = RingNode(core, bridge_cycles=8)
    rng = random.Random(11)
    words = [rng.getrandbits(64) for _ in range(ACTUATORS * ROW_WORDS)]
    output = node.run(ring_stream([write_packet(0, SPACE_COEFFICIENTS, 0, words)]))
    loaded = [core.coefficient_word(r, w) for r in range(ACTUATORS) for w in range(ROW_WORDS)]
    check("coefficient burst of 6048 words loads every word", loaded == words)
    check("burst returns done", output[-2] == (1, STATUS_DONE))
    check("burst is 48,392 ring bytes", len(write_packet(0, SPACE_COEFFICIENTS, 0, words)) == 48392)

    node = RingNode(core, bridge_cycles=9)
    output = node.run(ring_stream([read_packet(0, SPACE_COEFFICIENTS, 0x0105)]))
    value, status = packet_words([data for _, data in output[1:23]])
    check("read served in 9 ring cycles returns the word", value == words[ROW_WORDS + 5] and status == STATUS_DONE)
    node = RingNode(core, bridge_cycles=10)
    output = node.run(ring_stream([read_packet(0, SPACE_COEFFICIENTS, 0x0105, filler=0xA5)]))
    value, status = packet_words([data for _, data in output[1:23]])
    check("read served too late is refused and keeps the host bytes",
          value == 0xA5A5A5A5A5A5A5A5 and status == STATUS_REFUSED and node.refused_count == 1)

    node = RingNode(core, bridge_cycles=12)
    node.run(ring_stream([write_packet(0, SPACE_GAINS, 10, [1, 2, 3])]))
    check("busy bridge refuses the middle word and the address advances",
          core.gains[10:13] == [1, 0, 3] and node.refused_count == 1)

    node = RingNode(core, core_ready=False)
    output = node.run(ring_stream([write_packet(BROADCAST, SPACE_REGISTERS, REG_ALIGN, [5])]))
    check("core access refused while the core is not ready", output[-2][1] == STATUS_REFUSED)

    node = RingNode(core)
    output = node.run(ring_stream([enumerate_packet(4), write_packet(3, SPACE_RING, 2, [0]),
                                   read_packet(4, SPACE_RING, 0)]))
    data = [byte for _, byte in output[1:]]
    check("enumerate takes 4 and forwards 5", node.node_number == 4 and data[1] == 5 and data[2] == STATUS_DONE)
    check("write for another node passes unchanged", data[4:4 + 16] == write_packet(3, SPACE_RING, 2, [0]))
    value, status = packet_words(data[21:43])
    check("ring-local read of node_number", value == 4 and status == STATUS_DONE)

    node = RingNode(core)
    packet = write_packet(0, SPACE_GAINS, 20, [0x1111, 0x2222])
    node.run([(1, byte) for byte in packet[:20]] + [(0, 0)])
    check("packet cut short keeps whole words and counts an error",
          core.gains[20] == 0x1111 and core.gains[21] == 0 and node.packet_errors == 1)

    check("coefficient address 0x0ba7 is followed by 0x0c00",
          next_address(SPACE_COEFFICIENTS, 0x0BA7) == 0x0C00)

    print(f"{len(failures)} of the checks failed" if failures else "self-test passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the position-loop engine")
    parser.add_argument("--self-test", action="store_true", help="check the model against known figures")
    parser.add_argument("--check", metavar="CASE", nargs="*", default=[],
                        help="rerun case folders and compare with their expected files")
    options = parser.parse_args()
    if not options.self_test and not options.check:
        parser.error("give --self-test or --check")
    status = 0
    if options.self_test:
        status |= self_test()
    for folder in options.check:
        errors = check_case(folder)
        print(f"{'FAIL' if errors else 'PASS'}  {folder}" + "".join(f"\n      {e}" for e in errors))
        status |= 1 if errors else 0
    return status


if __name__ == "__main__":
    sys.exit(main())
