#!/usr/bin/env python3
# Espinho-SPI4 reference model

import argparse
import sys

NUM_CHANNELS = 16
CONFIG_ADDRESS = 255

STARVING = 0b00
HUNGRY = 0b01
SATISFIED = 0b10
FRAMING = 0b11

IDLE_CONTROL = 0x000F
TRAINING_CONTROL = 0x0FFF
TRAINING_DATA = 0xF000

CORE_HEADER_MASK = bytes.fromhex("B6AB31E0")
HEC_POLY = 0x1021
FCS_POLY = 0x04C11DB7
SCRAMBLER_DELAY = 43


# DIP-4 and DIP-2

def rotate_left16(value):
    return ((value << 1) | (value >> 15)) & 0xFFFF


def dip4(data_lanes, control):
    code = 0
    for word in list(data_lanes) + [control | 0xF]:
        code = rotate_left16(code) ^ word
    result = 0
    for bit in range(4):
        parity = 0
        for column in range(bit, 16, 4):
            parity ^= (code >> column) & 1
        result |= parity << bit
    return result


def control_word(data_lanes, payload, eops, sop, address):
    word = (payload << 15) | (eops << 13) | (sop << 12) | (address << 4)
    return (word & 0xFFF0) | dip4(data_lanes, word)


def dip2(statuses):
    code = 0
    for status in statuses:
        code = (((code << 1) | (code >> 1)) & 0x3) ^ status
    return code ^ 0x3


# CRCs

def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ HEC_POLY) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def _make_fcs_table():
    table = []
    for index in range(256):
        crc = index << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ FCS_POLY) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


FCS_TABLE = _make_fcs_table()


def fcs32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ FCS_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


# GFP headers

def core_header(payload_area_length):
    pli = payload_area_length.to_bytes(2, "big")
    return pli + crc16(pli).to_bytes(2, "big")


def type_header(fcs_enable, upi):
    type_field = bytes([(fcs_enable << 4) | 0x01, upi])
    return type_field + crc16(type_field).to_bytes(2, "big")


def extension_header(channel):
    field = bytes([channel, 0x00])
    return field + crc16(field).to_bytes(2, "big")


def mask_core_header(header):
    return bytes(a ^ b for a, b in zip(header, CORE_HEADER_MASK))


def idle_frame():
    return mask_core_header(bytes(4))


def payload_area(payload, channel, fcs_enable, upi):
    area = type_header(fcs_enable, upi) + extension_header(channel) + bytes(payload)
    if fcs_enable:
        area += fcs32(payload).to_bytes(4, "big")
    return area


# x43+1 scrambler

class Scrambler:
    def __init__(self):
        self.state = 0

    def scramble(self, data):
        out = bytearray()
        mask = (1 << SCRAMBLER_DELAY) - 1
        for byte in data:
            value = 0
            for bit in range(7, -1, -1):
                scrambled = ((byte >> bit) & 1) ^ ((self.state >> (SCRAMBLER_DELAY - 1)) & 1)
                self.state = ((self.state << 1) | scrambled) & mask
                value = (value << 1) | scrambled
            out.append(value)
        return bytes(out)


class Descrambler:
    def __init__(self):
        self.state = 0

    def descramble(self, data):
        out = bytearray()
        mask = (1 << SCRAMBLER_DELAY) - 1
        for byte in data:
            value = 0
            for bit in range(7, -1, -1):
                received = (byte >> bit) & 1
                value = (value << 1) | (received ^ ((self.state >> (SCRAMBLER_DELAY - 1)) & 1))
                self.state = ((self.state << 1) | received) & mask
            out.append(value)
        return bytes(out)


# Frame building

class Encapsulator:
    def __init__(self, fcs_enable=0, upi=0x01):
        self.fcs_enable = fcs_enable
        self.upi = upi
        self.scrambler = Scrambler()

    def frame(self, payload, channel):
        area = payload_area(payload, channel, self.fcs_enable, self.upi)
        header = mask_core_header(core_header(len(area)))
        return header + self.scrambler.scramble(area)

    def frames(self, packets):
        return b"".join(self.frame(payload, channel) for channel, payload in packets)


# Credit

class Credit:
    def __init__(self, num_channels=NUM_CHANNELS, maxburst1=3, maxburst2=2, grant_limit=64):
        self.num_channels = num_channels
        self.addresses = num_channels + 1
        self.maxburst1 = [maxburst1] * num_channels + [1]
        self.maxburst2 = [maxburst2] * num_channels + [1]
        self.grant_limit = grant_limit
        self.held = [0] * self.addresses
        self.overruns = 0

    def index(self, address):
        if address == CONFIG_ADDRESS:
            return self.num_channels
        return address

    def outstanding(self):
        return sum(self.held)

    def choose(self, address, free, descriptor_room=512):
        index = self.index(address)
        if self.held[index] != 0:
            return SATISFIED
        room = min(self.grant_limit, descriptor_room) - self.outstanding()
        burst1 = self.maxburst1[index]
        burst2 = self.maxburst2[index]
        if free >= burst1 and room >= burst1:
            return STARVING
        if free >= burst2 and room >= burst2:
            return HUNGRY
        return SATISFIED

    def send(self, address, status):
        index = self.index(address)
        if status == STARVING:
            self.held[index] = self.maxburst1[index]
        elif status == HUNGRY:
            self.held[index] = self.maxburst2[index]

    def charge(self, address):
        index = self.index(address)
        if self.held[index] == 0:
            self.overruns += 1
            return False
        self.held[index] -= 1
        return True


# SPI-4.2 decoder

def lanes_of_word(ctl, data):
    lanes = []
    for lane in range(3, -1, -1):
        lanes.append(((ctl >> lane) & 1, (data >> (16 * lane)) & 0xFFFF))
    return lanes


class Decoder:
    """Packets as the link carries them, for checking a generated stream."""

    def __init__(self, num_channels=NUM_CHANNELS):
        self.num_channels = num_channels
        self.in_sync = False
        self.good_run = 0
        self.bad_run = 0
        self.dip4_errors = 0
        self.data = []
        self.after_control = False
        self.address = None
        self.open = {}
        self.ended = []
        self.block_starts = {}
        self.burst_lanes = 0
        self.burst_blocks = 0

    def close_all(self):
        for address in list(self.open):
            self.ended.append((address, bytes(self.open.pop(address)), True))

    def control(self, word, time):
        checked = self.after_control or self.data
        correct = dip4(self.data, word) == (word & 0xF)
        self.data = []
        self.after_control = True
        if checked and not correct:
            self.dip4_errors += 1
            self.good_run = 0
            self.bad_run += 1
            if self.in_sync and self.bad_run >= 4:
                self.in_sync = False
            self.close_all()
            self.address = None
            return
        self.bad_run = 0
        self.good_run += 1
        if not self.in_sync:
            if self.good_run >= 8:
                self.in_sync = True
            return
        self.end_burst(word, time)

    def end_burst(self, word, time):
        eops = (word >> 13) & 3
        address = self.address
        if address is not None and address in self.open:
            packet = self.open[address]
            if eops == 0b01:
                self.ended.append((address, bytes(self.open.pop(address)), True))
            elif eops in (0b10, 0b11):
                if eops == 0b11:
                    packet.pop()
                self.ended.append((address, bytes(self.open.pop(address)), False))
            elif self.burst_lanes % 8:
                self.ended.append((address, bytes(self.open.pop(address)), True))
        self.address = None
        if word == TRAINING_CONTROL or not (word >> 15) & 1:
            return
        address = (word >> 4) & 0xFF
        if (word >> 12) & 1:
            if address in self.open:
                self.ended.append((address, bytes(self.open.pop(address)), True))
            self.open[address] = bytearray()
        self.address = address
        self.burst_lanes = 0

    def lane(self, flag, word, time):
        if flag:
            self.control(word, time)
            return
        if word == TRAINING_DATA and self.address is None:
            return
        self.data.append(word)
        self.after_control = False
        if not self.in_sync or self.address not in self.open:
            return
        self.open[self.address] += word.to_bytes(2, "big")
        self.burst_lanes += 1
        if self.burst_lanes % 8 == 1:
            self.block_starts.setdefault(self.address, []).append(time)

    def word(self, valid, ctl, data, time):
        if not valid:
            return
        for flag, lane in lanes_of_word(ctl, data):
            self.lane(flag, lane, time)


# Self-test

def bitwise_fcs(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= FCS_POLY
    return crc ^ 0xFFFFFFFF


def self_test():
    failures = []

    def check(name, got, expected):
        status = "ok" if got == expected else "FAIL"
        shown = repr(got) if len(repr(got)) < 40 else repr(got)[:36] + "..."
        print(f"  {status:4} {name}: {shown}")
        if got != expected:
            failures.append(name)

    print("checking CRCs")
    check("HEC of PLI 0004", hex(crc16(b"\x00\x04")), "0x4084")
    check("FCS of 123456789", hex(fcs32(b"123456789")), "0xfc891918")
    for length in (0, 1, 5, 64, 301):
        data = bytes((7 * index + length) & 0xFF for index in range(length))
        check(f"FCS against bitwise, {length} bytes", fcs32(data), bitwise_fcs(data))

    print("checking DIP-4 and DIP-2")
    check("idle after idle", hex(control_word([], 0, 0, 0, 0)), hex(IDLE_CONTROL))
    check("training control", hex(dip4([], TRAINING_CONTROL)), hex(0xF))
    check("SOP to address 5 after idle", hex(control_word([], 1, 0, 1, 5)), "0x9053")
    check("EOPS 11 after lane 4142", hex(control_word([0x4142], 0, 0b11, 0, 0)), "0x600f")
    check("DIP-2 of no statuses", dip2([]), 0x3)
    check("DIP-2 of two Hungry", dip2([HUNGRY, HUNGRY]), 0x0)

    print("checking headers")
    check("idle frame", idle_frame().hex(), "b6ab31e0")
    check("type header with FCS", type_header(1, 0x01)[:2].hex(), "1101")
    check("core header of a 1-byte frame with FCS", core_header(13)[:2].hex(), "000d")

    print("checking scrambler")
    scrambler = Scrambler()
    descrambler = Descrambler()
    data = bytes(range(256)) * 3
    scrambled = scrambler.scramble(data[:100]) + scrambler.scramble(data[100:])
    check("scrambled differs", scrambled != data, True)
    check("descrambles its own output", descrambler.descramble(scrambled), data)
    check("impulse repeats every 43 bits", Scrambler().scramble(b"\x80" + bytes(10)).hex(),
          "8000000000100000000002")

    print("checking credit rules")
    credit = Credit(num_channels=2, maxburst1=2, maxburst2=1, grant_limit=5)
    check("empty channel is Starving", credit.choose(0, free=4), STARVING)
    credit.send(0, STARVING)
    check("granted channel is Satisfied", credit.choose(0, free=4), SATISFIED)
    credit.charge(0)
    check("no grant while one block is held", credit.choose(0, free=3), SATISFIED)
    credit.send(0, SATISFIED)
    check("Satisfied leaves held", credit.held[0], 1)
    credit.charge(0)
    check("Starving once the grant is spent", credit.choose(0, free=2), STARVING)
    check("Hungry below MaxBurst1 free", credit.choose(0, free=1), HUNGRY)
    check("Satisfied with no free segment", credit.choose(0, free=0), SATISFIED)
    check("block with nothing held overruns", (credit.charge(0), credit.overruns), (False, 1))
    credit.send(0, STARVING)
    credit.send(1, STARVING)
    check("address 255 fits the grant limit", credit.choose(CONFIG_ADDRESS, free=4), STARVING)
    credit.send(CONFIG_ADDRESS, STARVING)
    check("address 255 holds one block", credit.held[2], 1)
    credit.charge(1)
    credit.charge(1)
    check("Hungry within the descriptor room", credit.choose(1, free=4, descriptor_room=4), HUNGRY)
    check("Satisfied without descriptor room", credit.choose(1, free=4, descriptor_room=3), SATISFIED)

    print("checking decoder")
    decoder = Decoder()
    for _ in range(8):
        decoder.lane(1, IDLE_CONTROL, 0)
    start = control_word([], 1, 0, 1, 5)
    decoder.lane(1, start, 0)
    decoder.lane(0, 0x4142, 0)
    decoder.lane(1, control_word([0x4142], 0, 0b11, 0, 0), 0)
    check("one-byte packet decoded", decoder.ended, [(5, b"A", False)])

    if failures:
        print(f"SELF-TEST FAILED: {len(failures)} check(s)")
        return 1
    print("SELF-TEST PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Espinho-SPI4 reference model")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
