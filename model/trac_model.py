#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trac_model.py
# Reference model of the trace accumulator
# -----------------------------------------------------------------------------

import argparse
import sys

# =============================================================================
# Sizes and register defaults
# =============================================================================

BANKS          = 10
WORDS          = 512
NIBBLES        = 8
ACTIVE_BEATS   = 960
WAVE_BEATS     = 1536
VECTOR_BEATS   = 1024
SATURATION     = 15

FLAG_SOL       = 1 << 40
FLAG_EOL       = 1 << 41
FLAG_SOF       = 1 << 42
FLAG_EOF       = 1 << 43
START_FLAGS    = FLAG_SOL | FLAG_SOF
END_FLAGS      = FLAG_EOL | FLAG_EOF

COMPONENTS     = ("Y", "R", "G", "B", "CB", "CR")
GAIN_DEFAULT   = 0x100
ID_VALUE       = 0x54524143

DECAY_KEEP     = 0
DECAY_MINUS    = 1
DECAY_HALVE    = 2
DECAY_CLEAR    = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def decay_count(count, mode):
    if mode == DECAY_KEEP:
        return count
    if mode == DECAY_MINUS:
        return max(count - 1, 0)
    if mode == DECAY_HALVE:
        return count >> 1
    return 0


# =============================================================================
# Registers
# =============================================================================

class Registers:

    def __init__(self):
        self.enable = 0
        self.parade = 0
        self.vector = 0
        self.decay  = 0
        self.gain   = [GAIN_DEFAULT] * len(COMPONENTS)
        self.offset = [0] * len(COMPONENTS)

    @property
    def control(self):
        return self.enable | self.parade << 1 | self.vector << 2 | self.decay << 4

    @control.setter
    def control(self, value):
        self.enable = value & 1
        self.parade = value >> 1 & 1
        self.vector = value >> 2 & 1
        self.decay  = value >> 4 & 3

    def set_gain(self, name, value):
        self.gain[COMPONENTS.index(name)] = value & 0x3FF

    def set_offset(self, name, value):
        self.offset[COMPONENTS.index(name)] = signed(value, 11)


# =============================================================================
# Conversion
# =============================================================================

def gain_product(sample, gain):
    return (sample * gain + 128) >> 8


def convert(beat, registers):
    """Return the clamped 10-bit outputs of one beat, keyed by component."""
    luma  = [beat & 0x3FF, beat >> 10 & 0x3FF]
    cb    = (beat >> 20 & 0x3FF) - 512
    cr    = (beat >> 30 & 0x3FF) - 512

    # Matrix
    red_delta   = (1577 * cr + 512) >> 10
    green_delta = (188 * cb + 469 * cr + 512) >> 10
    blue_delta  = (1858 * cb + 512) >> 10
    samples = {
        "Y": luma,
        "R": [signed(y + red_delta, 12) for y in luma],
        "G": [signed(y - green_delta, 12) for y in luma],
        "B": [signed(y + blue_delta, 12) for y in luma],
        "CB": [cb],
        "CR": [cr],
    }

    # Gain, offset and clamp
    result = {}
    for index, name in enumerate(COMPONENTS):
        bias = 512 if name in ("CB", "CR") else 0
        result[name] = [
            clamp(gain_product(x, registers.gain[index]) + bias + registers.offset[index], 0, 1023)
            for x in samples[name]
        ]
    return result


# =============================================================================
# Line position
# =============================================================================

class Position:
    """Line position of accepted beats and the flags kept from dropped ones."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.active = False
        self.position = 0
        self.kept_flags = 0

    def drop(self, beat):
        self.kept_flags |= beat & START_FLAGS

    def accept(self, beat):
        """Return the line position of an accepted beat, or None if it is discarded."""
        flags = beat | self.kept_flags
        self.kept_flags = 0
        if flags & START_FLAGS:
            self.active = True
            self.position = 0
        elif self.active:
            self.position += 1
        used = self.active and self.position < ACTIVE_BEATS
        position = self.position
        if flags & END_FLAGS:
            self.active = False
        return position if used else None


# =============================================================================
# Memory map
# =============================================================================

def wave_location(column, level):
    """Bank, word address and nibble of waveform cell (column 0..191, level 0..127)."""
    bank = 2 * (column // 64) + (level >> 3 & 1)
    address = (column % 64) << 3 | level >> 4
    return bank, address, level & 7


def vector_location(u, v):
    bank = 6 + 2 * (u >> 6) + (v >> 3 & 1)
    address = (u & 63) << 3 | v >> 4
    return bank, address, v & 7


def readout_pair(plane, index):
    """Banks and word address of one readout beat, or None when out of range."""
    if plane == 0:
        segment = index >> 9
        if segment == 3:
            return None
        return 2 * segment, index & 511
    if index >> 10:
        return None
    return 6 + 2 * (index >> 9 & 1), index & 511


# =============================================================================
# Accumulator
# =============================================================================

class Accumulator:
    """Banks of 4-bit counts fed by accepted beats in arrival order."""

    def __init__(self):
        self.registers = Registers()
        self.position = Position()
        self.clear()

    def clear(self):
        self.banks = [[[0] * NIBBLES for _ in range(WORDS)] for _ in range(BANKS)]

    def core_reset(self):
        self.registers = Registers()
        self.position.reset()
        self.clear()

    def count(self, location):
        bank, address, nibble = location
        word = self.banks[bank][address]
        word[nibble] = min(word[nibble] + 1, SATURATION)

    def hits(self, beat):
        """Waveform and vectorscope cells of one accepted beat, as (plane, x, y)."""
        position = self.position.accept(beat)
        registers = self.registers
        if position is None or not registers.enable:
            return []
        outputs = convert(beat, registers)
        cells = []
        if registers.parade:
            column = position // 15
            for segment, name in enumerate(("R", "G", "B")):
                for sample in outputs[name]:
                    cells.append((0, 64 * segment + column, sample >> 3))
        else:
            column = position // 5
            for sample in outputs["Y"]:
                cells.append((0, column, sample >> 3))
        if registers.vector:
            cells.append((1, outputs["CB"][0] >> 3, outputs["CR"][0] >> 3))
        return cells

    def offer(self, beat, dropped=False):
        if dropped:
            self.position.drop(beat)
            return
        for plane, x, y in self.hits(beat):
            if plane == 0:
                self.count(wave_location(x, y))
            else:
                self.count(vector_location(x, y))

    def readout(self, plane, index, decay=None):
        """Return one 64-bit readout beat and write both words back decayed."""
        pair = readout_pair(plane, index)
        if pair is None:
            return 0
        if decay is None:
            decay = self.registers.decay
        first_bank, address = pair
        value = 0
        for half in range(2):
            word = self.banks[first_bank + half][address]
            for nibble in range(NIBBLES):
                value |= word[nibble] << (4 * (NIBBLES * half + nibble))
            self.banks[first_bank + half][address] = [decay_count(count, decay) for count in word]
        return value

    def planes(self, decay=DECAY_KEEP):
        """Every readout beat in index order: waveform 0..1535, then vectorscope 0..1023."""
        beats = [self.readout(0, index, decay) for index in range(WAVE_BEATS)]
        beats += [self.readout(1, index, decay) for index in range(VECTOR_BEATS)]
        return beats


# =============================================================================
# Files
# =============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n" if line else "//\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Accumulate a beat file and print both planes")
    parser.add_argument("beats", help="hex file of 44-bit beats; bit 44 marks a beat dropped at the FIFO")
    parser.add_argument("--control", type=lambda text: int(text, 0), default=0x5)
    parser.add_argument("--gain", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--offset", action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()

    accumulator = Accumulator()
    accumulator.registers.control = arguments.control
    for setting in arguments.gain:
        name, value = setting.split("=")
        accumulator.registers.set_gain(name.upper(), int(value, 0))
    for setting in arguments.offset:
        name, value = setting.split("=")
        accumulator.registers.set_offset(name.upper(), int(value, 0))

    for beat in read_hex(arguments.beats):
        accumulator.offer(beat & ((1 << 44) - 1), dropped=bool(beat >> 44 & 1))
    for value in accumulator.planes():
        print(f"{value:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
