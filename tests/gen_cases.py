#!/usr/bin/env python3
import argparse
import copy
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.channel import Channel, initial_pa, training_st, transitions  # noqa: E402
from model.ddnp_model import (FULL_REFRESH_CYCLES, RELEASES, ST_SHAPE, DdnpModel, decode_st, detect_trace,  # noqa: E402
                              encode_pa0, encode_pa1, encode_st, encode_st1, modulo_diff, params_from_pa, rsh)

CODEWORD_BITS = 4096
CODEWORD_WORDS = 1024
READ_DELAY = 3
# clk cycles from the read of a sample to its bit on det_*
DETECT_LATENCY = 34
NO_CODEWORD = 0xFFFF

# bus commands
BUS_END = 0x00
BUS_CODEWORD = 0x01
BUS_IDLE = 0x02
BUS_MARK = 0x03
BUS_WAIT_MARK = 0x04
BUS_PROBE = 0x05
BUS_FIRST_WORDS = 0x06
BUS_LATER_WORDS = 0x07
HEADER = 0xFE

# control commands
CTL_END = 0x00
CTL_APB_WRITE = 0x01
CTL_APB_READ = 0x02
CTL_MEM_WRITE = 0x03
CTL_MEM_READ = 0x04
CTL_POLL_STATUS = 0x05
CTL_POLL_REGISTER = 0x06
CTL_WAIT_CYCLES = 0x07
CTL_WAIT_MARK = 0x08
CTL_SET_MARK = 0x09
CTL_WAIT_BIT = 0x0A
CTL_WAIT_DONE = 0x0B
CTL_CORE_RESET = 0x0C
CTL_APB_RESET = 0x0D
CTL_WAIT_PCLK = 0x0E
CTL_STAGE = 0x0F
CTL_CORE_RESET_LATER = 0x10
CTL_CORE_RESET_AT = 0x11
CTL_APB_RESET_AT = 0x12
CTL_OUTPUT = 0x13
CTL_MEM_WRITE_AT = 0x14
CTL_WAIT_CYCLE = 0x15
CTL_MEM_START = 0x16
CTL_WRITE_START = 0x17
CTL_APB_RESET_PLACED = 0x18
CTL_CORE_RESET_PLACED = 0x19

# memory read checks
READ_EXACT = 0
READ_EITHER = 1
READ_RANGE = 2
READ_AFTER_WRITE = 3
READ_ERROR = 4
READ_NOT = 5

# transfer flags
EXPECT_ERROR = 1
EITHER_OUTCOME = 2
MAY_WAIT = 4
MUST_WAIT = 8
REFRESH_WAIT = 16
SHOW_CYCLE = 32
RESET_WAIT = 64
ABANDONED = 128

# where a started transfer begins, in place of a codeword number: a few cycles ahead with its request edge in the
# middle of a clk cycle, or in the first free pclk cycle
START_PLACED = 0xFFFF_FFFF
START_AT_ONCE = 0xFFFF_FFFE
START_LEAD = 30

# codeword flags
TIMED = 1
CHAINED = 2
WINDOW = 4

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
MEM_CMD = 0x00C
DATA = [0x010, 0x014, 0x018, 0x01C]
ID_VALUE = 0x44444E50
CFG_SYNC = 1
CORE_RESET = 2

ST0, ST1, PA0, PA1, CORE_STATUS = range(5)
CW_COUNT, DROP_COUNT, TRUNC_COUNT, FRAME_COUNT, CTRL_APPLIED, REFRESH_CYCLES, ACTIVITY = range(7)

REFRESH_BUDGET = 3500

# clk cycles from the last output bit of a codeword to the end of its fold, with room
FOLD_MARGIN = 400

# clk cycles from the last output bit of a codeword to a status read and a PA write that meet its fold
FOLD_READ_DELAY = 6
FOLD_WRITE_DELAY = 6

# The fold of a codeword whose last bit is on det_* in cycle L holds ST in cycles
# L+3 to L+46 and is done in L+47.
FOLD_FIRST = 3
FOLD_LAST = 46
FOLD_DONE = 47

# idle clk cycles from the start of a PA write to the first word of the codeword whose load it races
LOAD_RACE_LEADS = [0, 4, 8, 12, 16, 20]

# rough costs in clk cycles for the watchdog
REGISTER_COST = 12
MEMORY_COST = 260


def ctrl(det=1, adapt=0, refresh=0, slot=0, context=0):
    return det | (adapt << 1) | (refresh << 2) | (slot << 4) | (context << 8)


def package_taps():
    with open(os.path.join(ROOT, "rtl", "ddnp_pkg.sv")) as package:
        found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", package.read())
    if not found:
        sys.exit("no TAPS in rtl/ddnp_pkg.sv")
    return int(found.group(1))


class Case:
    def __init__(self, name, taps, release="1.1"):
        self.name = name
        self.taps = taps
        self.release = release
        self.model = DdnpModel(taps, release)
        self.bus = []
        self.control = []
        self.samples = []
        self.expected = []
        self.alternatives = {}
        self.marks = 0
        self.bus_cycles = 0
        self.control_cycles = 0

    def mark(self):
        self.marks += 1
        return self.marks - 1

    # bus stream

    def add_codeword(self, samples):
        assert len(samples) == CODEWORD_BITS
        self.samples.append(list(samples))
        return len(self.samples) - 1

    def bus_command(self, op, slot=0, index=0, start=0, stop=0, gap=0, period=0, detected=NO_CODEWORD,
                    flags=0, mark=0):
        self.bus.append((op << 120) | (slot << 112) | (index << 96) | (start << 80) | (stop << 64) |
                        (gap << 56) | (period << 48) | (detected << 32) | (flags << 16) | mark)

    def send(self, index, slot, detected=None, flags=0, start=0, stop=CODEWORD_WORDS, gap=0, period=0):
        self.bus_command(BUS_CODEWORD, slot, index, start, stop, gap, period,
                         NO_CODEWORD if detected is None else detected, flags)
        words = stop - start
        self.bus_cycles += words + (gap * ((stop - 1) // period - start // period) if period else 0)

    def other(self, slot, gap=0, period=0):
        self.send(NO_CODEWORD, slot, gap=gap, period=period)

    def idle(self, cycles):
        self.bus_command(BUS_IDLE, start=cycles >> 16, stop=cycles & 0xFFFF)
        self.bus_cycles += cycles

    def bus_mark(self, mark):
        self.bus_command(BUS_MARK, mark=mark)

    def bus_wait(self, mark):
        self.bus_command(BUS_WAIT_MARK, mark=mark)

    def first_words(self, slot, count):
        self.bus_command(BUS_FIRST_WORDS, slot, start=count >> 16, stop=count & 0xFFFF)
        self.bus_cycles += count

    def later_words(self, slot, count):
        self.bus_command(BUS_LATER_WORDS, slot, start=count >> 16, stop=count & 0xFFFF)
        self.bus_cycles += count

    def probe(self):
        self.bus_command(BUS_PROBE)
        self.bus_cycles += 1

    # control stream

    def control_command(self, op, a=0, b=0, data=0, alternative=0, cost=0):
        self.control.append((op << 312) | (a << 288) | (b << 256) | (data << 128) | alternative)
        self.control_cycles += cost

    def write(self, address, value, flags=0):
        self.control_command(CTL_APB_WRITE, address, value, flags, cost=REGISTER_COST)

    def read(self, address, expected, mask=0xFFFFFFFF, flags=0):
        self.control_command(CTL_APB_READ, address, expected, flags, mask, cost=REGISTER_COST)

    def stage(self, value):
        self.control_command(CTL_STAGE, data=value, cost=4 * REGISTER_COST)

    def mem_write(self, target, address, value, flags=0):
        cost = MEMORY_COST + (REFRESH_BUDGET if flags & (REFRESH_WAIT | RESET_WAIT) else 0)
        self.control_command(CTL_MEM_WRITE, (target << 8) | address, flags, value, cost=cost)

    # the access is placed `offset` cycles after the last bit of the detected codeword
    def mem_write_at(self, target, address, value, codeword, offset, flags=0):
        cost = MEMORY_COST + CODEWORD_BITS + (REFRESH_BUDGET if flags & REFRESH_WAIT else 0)
        self.control_command(CTL_MEM_WRITE_AT, (target << 8) | address, flags, value,
                             (codeword << 32) | (offset & 0xFFFFFFFF), cost=cost)

    def mem_read(self, target, address, expected=0, mode=READ_EXACT, alternative=0, flags=0):
        self.control_command(CTL_MEM_READ, (target << 8) | address, mode | (flags << 8), expected, alternative,
                             cost=MEMORY_COST + (REFRESH_BUDGET if flags & RESET_WAIT else 0))

    # a MEM_CMD that runs beside the control sequence, placed as mem_write_at or as `codeword` says
    def mem_start(self, target, address, write, value=0, flags=0, codeword=START_PLACED, offset=0):
        cost = MEMORY_COST + START_LEAD + (CODEWORD_BITS if codeword < START_AT_ONCE else 0)
        self.control_command(CTL_MEM_START, (int(write) << 11) | (target << 8) | address, flags, value,
                             (codeword << 32) | (offset & 0xFFFFFFFF), cost=cost)

    def write_start(self, address, value):
        self.control_command(CTL_WRITE_START, address, 0, value, START_PLACED << 32, cost=REGISTER_COST + START_LEAD)

    # presetn falls offset_ps after the started transfer's request edge and rises `hold` falling pclk edges after
    # the APB side's reset is asserted
    def apb_reset_placed(self, offset_ps, hold):
        self.control_command(CTL_APB_RESET_PLACED, b=offset_ps & 0xFFFFFFFF, data=hold, cost=6 * (hold + 4))

    # rst_n falls offset_ps and `thousandths` of a clk period after the started transfer's request edge
    def core_reset_placed(self, offset_ps, thousandths, next_codeword):
        self.control_command(CTL_CORE_RESET_PLACED, next_codeword, offset_ps & 0xFFFFFFFF,
                             thousandths & 0xFFFFFFFF, cost=MEMORY_COST)

    def status(self, address, expected):
        self.mem_read(CORE_STATUS, address, expected)

    def status_range(self, address, low, high):
        self.mem_read(CORE_STATUS, address, low, READ_RANGE, high)

    def poll_status(self, address, expected, mask, tries):
        self.control_command(CTL_POLL_STATUS, address, tries, expected, mask, cost=MEMORY_COST * min(tries, 3))

    def poll_register(self, address, expected, mask, tries):
        self.control_command(CTL_POLL_REGISTER, address, tries, expected, mask,
                             cost=REGISTER_COST * min(tries, 3))

    def wait_cycles(self, cycles):
        self.control_command(CTL_WAIT_CYCLES, b=cycles, cost=cycles)

    def wait_pclk(self, cycles):
        self.control_command(CTL_WAIT_PCLK, b=cycles, cost=6 * cycles)

    def wait_mark(self, mark):
        self.control_command(CTL_WAIT_MARK, mark)

    def set_mark(self, mark):
        self.control_command(CTL_SET_MARK, mark)

    def wait_bit(self, codeword, bit):
        self.control_command(CTL_WAIT_BIT, codeword, bit)

    def wait_cycle(self, codeword, offset):
        self.control_command(CTL_WAIT_CYCLE, codeword, offset & 0xFFFFFFFF)

    def wait_done(self):
        self.control_command(CTL_WAIT_DONE, len(self.expected))

    def core_reset(self, asserted, next_codeword=0):
        self.control_command(CTL_CORE_RESET, next_codeword, int(asserted))

    def core_reset_later(self, cycles, next_codeword):
        self.control_command(CTL_CORE_RESET_LATER, next_codeword, cycles)

    def apb_reset(self, asserted):
        self.control_command(CTL_APB_RESET, b=int(asserted))

    def core_reset_at(self, offset_ps, next_codeword):
        self.control_command(CTL_CORE_RESET_AT, next_codeword, offset_ps, cost=1)

    def apb_reset_at(self, offset_ps, hold):
        self.control_command(CTL_APB_RESET_AT, hold, offset_ps)

    # model

    def detect(self, index, context, adapt, refresh, writes=(), fold_writes=()):
        out = self.model.process(self.samples[index], context, adapt, refresh, writes=writes,
                                 fold_writes=fold_writes)
        self.expected.append(out)
        return len(self.expected) - 1

    def program_context(self, context, pa_words, clear_st=True):
        for p, (pa0_word, pa1_word) in enumerate(pa_words):
            address = 8 * context + p
            self.mem_write(PA0, address, pa0_word)
            self.mem_write(PA1, address, pa1_word)
            self.model.write_mem(PA0, address, pa0_word)
            self.model.write_mem(PA1, address, pa1_word)
        if clear_st:
            for p in range(8):
                for target in (ST0, ST1):
                    self.mem_write(target, 8 * context + p, 0)
                    self.model.write_mem(target, 8 * context + p, 0)

    def check_context(self, context):
        for p in range(8):
            for target in (ST0, ST1, PA0, PA1):
                address = 8 * context + p
                self.mem_read(target, address, self.model.read_mem(target, address))

    def check_parameters(self, context):
        for p in range(8):
            for target in (PA0, PA1):
                address = 8 * context + p
                self.mem_read(target, address, self.model.read_mem(target, address))

    def write_context(self, context, words, targets):
        for p, pattern_words in enumerate(words):
            for target, word in zip(targets, pattern_words):
                self.mem_write(target, 8 * context + p, word)
                self.model.write_mem(target, 8 * context + p, word)

    def counters(self, codewords, drops=0, truncs=0, frames=0):
        self.status(CW_COUNT, codewords)
        self.status(DROP_COUNT, drops)
        self.status(TRUNC_COUNT, truncs)
        self.status(FRAME_COUNT, frames)

    # common sequences

    def power_up(self):
        self.wait_pclk(4)
        self.apb_reset(False)
        # the APB side leaves reset at the fourth pclk edge after presetn rises
        self.wait_pclk(4)
        self.core_reset(False)
        self.read(ID, ID_VALUE)
        self.poll_register(STATUS, 0, CORE_RESET, 20)

    def configure(self, value, tries=40):
        self.write(CTRL, value)
        self.poll_register(STATUS, CFG_SYNC, CFG_SYNC, tries)
        self.read(CTRL, value)
        self.status(CTRL_APPLIED, value)

    def settle(self):
        self.wait_done()
        self.poll_status(ACTIVITY, 0, 0xF, 40)

    # both resets asserted on a settled block, ahead of the next scenario's power_up
    def restart(self):
        self.apb_reset(True)
        self.core_reset(True, len(self.expected))
        self.model.reset_core()

    # output

    def write_files(self, folder, release=RELEASES[-1]):
        os.makedirs(folder, exist_ok=True)
        option = "" if release == RELEASES[-1] else " --release " + release
        stamp = "// generated by tests/gen_cases.py%s, case %s\n" % (option, self.name)

        bus = [(HEADER << 120) | (len(self.samples) << 96) | ((len(self.bus) + 2) << 64)] + self.bus
        bus.append(BUS_END << 120)
        with open(os.path.join(folder, "bus.hex"), "w") as out:
            out.write(stamp)
            out.writelines("%032x\n" % word for word in bus)

        # equal outputs are written once
        outputs = []
        choices = []
        for number, detected in enumerate(self.expected):
            entries = []
            for allowed in [detected] + ([self.alternatives[number]] if number in self.alternatives else []):
                if allowed not in outputs:
                    outputs.append(allowed)
                entries.append(outputs.index(allowed))
            if entries != [number]:
                second = entries[1] if len(entries) > 1 else 0xFFFF_FFFF
                choices.append((CTL_OUTPUT << 312) | (number << 288) | (entries[0] << 256) | (second << 128))

        # A poll that runs out of tries fails by itself, so the watchdog counts
        # only a few tries of each and catches a stalled wait or transfer.
        watchdog = 3 * (self.bus_cycles + self.control_cycles) // 2 + 10000
        length = len(choices) + len(self.control) + 2
        header = ((HEADER << 312) | (length << 288) | (len(self.expected) << 256) | (watchdog << 128) |
                  len(outputs))
        control = [header] + choices + self.control + [CTL_END << 312]
        with open(os.path.join(folder, "control.hex"), "w") as out:
            out.write(stamp)
            out.writelines("%080x\n" % word for word in control)

        with open(os.path.join(folder, "samples.hex"), "w") as out:
            out.write(stamp)
            for samples in self.samples:
                for w in range(CODEWORD_WORDS):
                    word = 0
                    for m in range(4):
                        word |= (samples[4 * w + m] & 0xFF) << (8 * m)
                    out.write("%08x\n" % word)

        with open(os.path.join(folder, "expected.hex"), "w") as out:
            out.write(stamp)
            for codeword in outputs:
                assert len(codeword) == CODEWORD_BITS
                out.writelines("%02x\n" % ((bit << 6) | (llr & 0x3F)) for bit, llr in codeword)


def training_words(seed, taps, sigma=None):
    return initial_pa(Channel(seed=seed, sigma=sigma), taps, codewords=4)


def round_robin(case, slot, codewords, flags=TIMED, marked=False):
    # one round sends a codeword on every slot in slot order
    marks = []
    for index, detected in codewords:
        for s in range(4):
            if s == slot:
                if marked:
                    marks.append(case.mark())
                    case.bus_mark(marks[-1])
                case.send(index, slot, detected, flags if detected is not None else 0)
            else:
                case.other(s)
    return marks


# cases

def workload(taps):
    case = Case("workload", taps)
    slot, context = 2, 5
    channel = Channel(seed=12)
    indexes = [case.add_codeword(channel.codeword()[1]) for _ in range(6)]

    case.power_up()
    case.program_context(context, training_words(13, taps))
    case.configure(ctrl(1, 1, 1, slot, context))
    go = case.mark()
    case.set_mark(go)

    detected = [case.detect(i, context, 1, 1) for i in indexes]
    case.bus_wait(go)
    case.probe()
    case.idle(8)
    marks = round_robin(case, slot, zip(indexes, detected), TIMED | WINDOW, marked=True)
    case.idle(64)

    # activity: refresh of cw1 with no capture, then a capture during detection
    case.wait_bit(detected[2], 200)
    case.poll_status(ACTIVITY, 0b1010, 0b1011, 10)
    case.wait_mark(marks[3])
    case.wait_cycles(200)
    case.poll_status(ACTIVITY, 0b0011, 0b0011, 1)

    case.settle()
    case.counters(6)
    case.status(CTRL_APPLIED, ctrl(1, 1, 1, slot, context))
    if taps in FULL_REFRESH_CYCLES:
        case.status(REFRESH_CYCLES, FULL_REFRESH_CYCLES[taps])
    else:
        case.status_range(REFRESH_CYCLES, 1, REFRESH_BUDGET)
    case.check_context(context)
    return [case]


def reset_core(taps):
    case = Case("reset_core", taps)
    old_slot, old_context = 1, 3
    new_slot, new_context = 3, 9
    spare_address = 8 * 31
    spare_old = 0x0123_4567 & ((1 << 30) - 1)
    spare_new = 0x3456_789A & ((1 << 30) - 1)
    channel = Channel(seed=22)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(6)]

    case.power_up()
    case.program_context(old_context, training_words(23, taps))
    case.program_context(new_context, training_words(24, taps, sigma=[11.0] * 8))
    case.mem_write(PA0, spare_address, spare_old)
    case.configure(ctrl(1, 1, 1, old_slot, old_context))
    go = case.mark()
    released = case.mark()
    case.set_mark(go)

    # before the reset: cw0 whole, cw1 cut near its end, cw2 cut during capture
    first = case.detect(cw[0], old_context, 1, 1)
    cut_model = copy.deepcopy(case.model)
    case.expected.append(cut_model.process(case.samples[cw[1]], old_context, 1, 1))
    cut = len(case.expected) - 1

    # The refresh from cw0 has finished when the reset comes, so its PA words
    # stand, while cw1 is never folded.
    case.model.pa0 = list(cut_model.pa0)
    case.model.pa1 = list(cut_model.pa1)
    case.model.reset_core()

    # After the reset, cw3 comes in the first cycle on the old slot, which
    # neither the reset configuration nor the new one takes. cw4 and cw5 use the
    # configuration written during the reset.
    after = [case.detect(cw[4], new_context, 1, 1), case.detect(cw[5], new_context, 1, 1)]

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, old_slot, [(cw[0], first), (cw[1], cut)])
    case.other(0)
    case.send(cw[2], old_slot)
    case.bus_wait(released)
    case.send(cw[3], old_slot)
    for index, detected in zip((cw[4], cw[5]), after):
        for s in range(3):
            case.other(s)
        case.send(index, new_slot, detected, TIMED)
    case.idle(64)

    # reset near the end of cw1, during the capture of cw2
    case.wait_bit(cut, 3950)
    case.core_reset(True, cut + 1)
    case.poll_register(STATUS, CORE_RESET, CORE_RESET, 10)
    case.mem_read(CORE_STATUS, CW_COUNT, mode=READ_ERROR)
    case.mem_read(ST1, 8 * new_context, mode=READ_ERROR)
    case.write(CTRL, ctrl(1, 1, 1, new_slot, new_context))
    case.read(STATUS, CORE_RESET, CORE_RESET | CFG_SYNC)
    case.stage(spare_new)
    case.wait_pclk(10)
    case.core_reset(False)
    case.set_mark(released)

    # first transfer after the release, either refused or done
    case.mem_write(PA0, spare_address, spare_new, EITHER_OUTCOME | MAY_WAIT)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
    case.read(CTRL, ctrl(1, 1, 1, new_slot, new_context))
    case.status(CTRL_APPLIED, ctrl(1, 1, 1, new_slot, new_context))
    case.mem_read(PA0, spare_address, spare_new, READ_AFTER_WRITE, spare_old)

    case.settle()
    case.counters(2)
    case.check_context(old_context)
    case.check_context(new_context)
    return [case]


def reset_apb(taps):
    case = Case("reset_apb", taps)
    slot, context = 3, 12
    value = ctrl(1, 1, 1, slot, context)
    marker = 0x5A5A_C3C3
    channel = Channel(seed=32)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(5)]

    case.power_up()
    case.program_context(context, training_words(33, taps))
    case.configure(value)
    go = case.mark()
    case.set_mark(go)

    # cw2 arrives while the core holds the reset configuration
    detected = [case.detect(cw[i], context, 1, 1) for i in (0, 1, 3, 4)]

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, [(cw[0], detected[0])])
    second = round_robin(case, slot, [(cw[1], detected[1])], marked=True)[0]
    round_robin(case, slot, [(cw[2], None)])
    skipped = case.mark()
    case.bus_mark(skipped)
    round_robin(case, slot, [(cw[3], detected[2]), (cw[4], detected[3])])
    case.idle(64)

    # reset during the capture of cw1, with no transfer while it lasts
    case.wait_mark(second)
    case.wait_cycles(150)
    case.apb_reset(True)
    case.wait_pclk(20)
    case.apb_reset(False)
    case.write(DATA[3], marker, MUST_WAIT)
    case.read(CTRL, 0)
    case.read(STATUS, 0, CFG_SYNC)
    case.read(MEM_CMD, 0)
    case.read(DATA[0], 0)
    case.read(DATA[3], marker)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 400)
    case.status(CTRL_APPLIED, 0)

    case.wait_mark(skipped)
    case.configure(value)

    case.settle()
    case.counters(4)
    case.check_context(context)
    return [case]


def config(taps):
    case = Case("config", taps)
    contexts = {"a": 1, "b": 2, "c": 7}
    slot, new_slot = 1, 2
    channel = Channel(seed=42)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(4)]

    case.power_up()
    case.program_context(contexts["a"], training_words(43, taps))
    case.program_context(contexts["b"], training_words(44, taps, sigma=[12.0] * 8))
    case.program_context(contexts["c"], training_words(45, taps, sigma=[8.0] * 8))
    case.configure(ctrl(1, 1, 1, slot, contexts["a"]))
    go = case.mark()
    case.set_mark(go)

    detected = [case.detect(cw[0], contexts["a"], 1, 1),
                case.detect(cw[1], contexts["b"], 1, 1),
                case.detect(cw[2], contexts["a"], 1, 0),
                case.detect(cw[3], contexts["b"], 1, 1)]

    case.bus_wait(go)
    case.idle(8)
    marks = round_robin(case, slot, zip(cw[:2], detected[:2]), marked=True)
    case.other(0)
    marks.append(case.mark())
    case.bus_mark(marks[-1])
    case.send(cw[2], slot, detected[2], TIMED)

    # the slot change applies in the idle cycles after cw2, then slot 2 is this copy's
    case.idle(64)
    case.send(cw[3], new_slot, detected[3], CHAINED)
    case.other(3)
    case.other(0)
    case.other(1)
    case.idle(64)

    # one change during a capture
    case.wait_mark(marks[0])
    case.wait_cycles(100)
    case.write(CTRL, ctrl(1, 1, 1, slot, contexts["b"]))
    case.read(STATUS, 0, CFG_SYNC)
    case.read(CTRL, ctrl(1, 1, 1, slot, contexts["b"]))
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 400)
    case.status(CTRL_APPLIED, ctrl(1, 1, 1, slot, contexts["b"]))

    # two writes before the core applies either
    case.wait_mark(marks[1])
    case.wait_cycles(100)
    case.write(CTRL, ctrl(1, 0, 0, slot, contexts["c"]))
    case.read(STATUS, 0, CFG_SYNC)
    case.write(CTRL, ctrl(1, 1, 0, slot, contexts["a"]))
    case.read(STATUS, 0, CFG_SYNC)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 400)
    case.status(CTRL_APPLIED, ctrl(1, 1, 0, slot, contexts["a"]))

    # slot and context change
    case.wait_mark(marks[2])
    case.wait_cycles(100)
    case.write(CTRL, ctrl(1, 1, 1, new_slot, contexts["b"]))
    case.read(STATUS, 0, CFG_SYNC)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 400)
    case.status(CTRL_APPLIED, ctrl(1, 1, 1, new_slot, contexts["b"]))

    case.settle()
    case.counters(4)
    case.check_context(contexts["a"])
    case.check_context(contexts["b"])
    case.check_context(contexts["c"])
    return [case]


def framing(taps):
    case = Case("framing", taps)
    slot, context = 0, 4
    channel = Channel(seed=52)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(5)]

    case.power_up()
    case.program_context(context, training_words(53, taps), clear_st=False)
    case.configure(ctrl(1, 0, 0, slot, context))
    go = case.mark()
    case.set_mark(go)

    # cw1 is cut short by cw2, and cw3 finds both buffers busy
    detected = [case.detect(cw[i], context, 0, 0) for i in (0, 2, 4)]

    case.bus_wait(go)
    case.idle(8)
    case.other(1)
    case.send(cw[1], slot, start=1, stop=6)
    case.idle(20)
    case.send(cw[0], slot, detected[0], TIMED)
    case.send(cw[1], slot, stop=300)
    case.send(cw[2], slot, detected[1], CHAINED)
    case.idle(16)
    case.send(cw[3], slot)
    case.other(1)
    case.other(2)
    case.send(cw[4], slot, detected[2], CHAINED)
    case.other(3)
    case.idle(64)

    case.settle()
    case.counters(3, drops=1, truncs=1, frames=5)
    return [case]


def contexts(taps):
    cases = []
    for name, gap, period, pause in (("contexts", 0, 0, 0), ("contexts_gaps", 3, 7, 1500)):
        case = Case(name, taps)
        slot = 2
        first, second = 10, 20
        order = [first, second, first, second]
        channel = Channel(seed=62)
        cw = [case.add_codeword(channel.codeword()[1]) for _ in range(4)]

        case.power_up()
        case.program_context(first, training_words(63, taps))
        case.program_context(second, training_words(64, taps, sigma=[14.0, 10.0, 9.0, 12.0, 8.0, 13.0, 11.0, 9.0]))
        case.configure(ctrl(1, 1, 1, slot, first))
        go = case.mark()
        case.set_mark(go)

        detected = [case.detect(cw[i], order[i], 1, 1) for i in range(4)]

        case.bus_wait(go)
        case.idle(8)
        marks = []
        for i in range(4):
            for s in range(4):
                if s == slot:
                    marks.append(case.mark())
                    case.bus_mark(marks[-1])
                    case.send(cw[i], slot, detected[i], TIMED, gap=gap, period=period)
                else:
                    case.other(s, gap=gap, period=period)
            if pause:
                case.idle(pause)
        case.idle(64)

        for i in range(3):
            case.wait_mark(marks[i])
            case.wait_cycles(100)
            case.write(CTRL, ctrl(1, 1, 1, slot, order[i + 1]))
            case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 600)

        case.settle()
        case.counters(4)
        case.check_context(first)
        case.check_context(second)
        cases.append(case)
    return cases


def same_copy(taps):
    case = Case("same_copy", taps)
    slot, context = 1, 14
    channel = Channel(seed=72)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(6)]

    case.power_up()
    case.program_context(context, training_words(73, taps))
    case.configure(ctrl(1, 1, 1, slot, context))
    go = case.mark()
    case.set_mark(go)

    detected = [case.detect(cw[i], context, 1, 1) for i in range(5)]

    # Lone first words fill the time in which both buffers hold a codeword, and
    # each one is a codeword dropped. Bus cycles are counted from the last word
    # of the codeword being detected, whose last read is then in cycle
    # last_read, and every run of first words ends a margin before that read.
    last_read = READ_DELAY + CODEWORD_BITS - 1
    lead, margin = 4, 12
    drops = 0

    # two in a row
    case.bus_wait(go)
    case.idle(8)
    case.send(cw[0], slot, detected[0], TIMED)
    case.send(cw[1], slot, detected[1], CHAINED)
    at = CODEWORD_WORDS + lead
    case.idle(lead)
    count = last_read - margin - at
    case.first_words(slot, count)
    drops += count
    at += count
    for s in (0, 2, 3, 0):
        case.other(s)
        at += CODEWORD_WORDS
    case.idle(8 * CODEWORD_WORDS + 16 - at)

    # three in a row once both buffers are free again, the third captured as soon as a buffer is
    case.send(cw[2], slot, detected[2], TIMED)
    case.send(cw[3], slot, detected[3], CHAINED)
    at = CODEWORD_WORDS + lead
    case.idle(lead)
    count = last_read - margin - at
    case.first_words(slot, count)
    drops += count
    at += count + 2 * margin
    case.idle(2 * margin)
    case.send(cw[4], slot, detected[4], CHAINED)
    at += CODEWORD_WORDS + lead
    case.idle(lead)

    # cw5 comes a margin before the last read of cw3 and is dropped whole
    count = last_read + CODEWORD_BITS - margin - at - 1
    case.first_words(slot, count)
    case.send(cw[5], slot)
    drops += count + 1
    case.other(2)
    case.idle(64)

    # the count reaches the top three bits of the counter
    assert drops >= 1 << 13, drops

    case.settle()
    case.counters(5, drops=drops)
    case.check_context(context)
    return [case]


def counter_wrap(taps, case=None):
    case = case if case is not None else Case("counter_wrap", taps)
    slot, context = 3, 15
    channel = Channel(seed=182)
    index = case.add_codeword(channel.codeword()[1])
    wrap = 1 << 16

    case.power_up()
    case.program_context(context, training_words(183, taps), clear_st=False)
    case.configure(ctrl(1, 0, 0, slot, context))
    go = case.mark()
    paused = [case.mark() for _ in range(2)]
    resumed = [case.mark() for _ in range(2)]
    late = case.mark()
    case.set_mark(go)
    case.bus_wait(go)
    case.idle(8)

    # Every lone first word but the first cuts the capture before it, and cw0
    # cuts the last. The counter is read once just below the wrap.
    truncs = wrap + 300
    below = wrap - 40
    case.first_words(slot, below)
    case.bus_mark(paused[0])
    case.wait_mark(paused[0])
    case.status(TRUNC_COUNT, below - 1)
    case.set_mark(resumed[0])
    case.bus_wait(resumed[0])
    case.first_words(slot, truncs - below)

    # From cw1 on, each codeword is captured while the one before is detected,
    # and the lone first words after it find no buffer free, as in same_copy.
    # Cycles count from the first word of cw0.
    def last_read(k):
        return CODEWORD_WORDS - 1 + READ_DELAY + CODEWORD_BITS * (k + 1) - 1

    lead, margin, gap = 4, 12, 8
    case.send(index, slot, case.detect(index, context, 0, 0), TIMED)
    at = CODEWORD_WORDS
    k = 1
    drops = 0
    while drops < wrap + 200:
        assert at + CODEWORD_WORDS - 1 + READ_DELAY <= last_read(k - 1) + 1
        case.send(index, slot, case.detect(index, context, 0, 0), CHAINED)
        case.idle(lead)
        at += CODEWORD_WORDS + lead
        count = last_read(k - 1) - margin - at
        if drops < wrap - 4000 <= drops + count:
            case.bus_mark(late)
            case.wait_mark(late)
            case.status_range(DROP_COUNT, drops, drops + count)
        case.first_words(slot, count)
        drops += count
        at += count
        case.idle(last_read(k - 1) + gap - at)
        at = last_read(k - 1) + gap
        k += 1

    # later words of the slot after a complete capture, with no capture running
    assert at + CODEWORD_WORDS - 1 + READ_DELAY <= last_read(k - 1) + 1
    case.send(index, slot, case.detect(index, context, 0, 0), CHAINED)
    frames = wrap + 200
    case.later_words(slot, below)
    case.bus_mark(paused[1])
    case.wait_mark(paused[1])
    case.status(FRAME_COUNT, below)
    case.set_mark(resumed[1])
    case.bus_wait(resumed[1])
    case.later_words(slot, frames - below)
    case.idle(64)

    case.settle()
    case.counters(k + 1, drops=drops % wrap, truncs=truncs % wrap, frames=frames % wrap)
    return [case]


def saturate(taps, case=None):
    case = case if case is not None else Case("saturate", taps)
    slot, context = 0, 6
    channel = Channel(seed=82)
    rng = random.Random(83)
    bits = [rng.randrange(2) for _ in range(CODEWORD_BITS)]
    samples = [
        [-128] * CODEWORD_BITS,
        [127] * CODEWORD_BITS,
        [127 if b else -128 for b in bits],
        channel.codeword()[1],
        [-128] * CODEWORD_BITS,
    ]
    cw = [case.add_codeword(s) for s in samples]

    case.power_up()
    case.program_context(context, training_words(84, taps))

    # Patterns 0 and 7 take the constant codewords from cleared words. Four
    # others start from statistics that no channel gives: second moments far
    # above the window sums, counts at the 16-bit limit, mantissas just above
    # half range, so that the exponent falls as the words are forgotten, and
    # small mantissas under a large exponent.
    f0, m0, f1, m1 = ST_SHAPE[taps]
    pairs = [(i, j) for i in range(taps) for j in range(i, taps)]
    above_half = [(1 << (m - 2)) * 17 // 16 for m in (m0, m1)]
    preset = {
        1: (encode_st([1000 if i == j else 300 for i, j in pairs], 20, m0),
            encode_st1([100, 120], [50] * f1, 4, m1)),
        2: (encode_st([above_half[0] if i == j else -above_half[0] // 3 for i, j in pairs], 14, m0),
            encode_st1([65500, 65530], [-above_half[1]] * f1, 10, m1)),
        3: (encode_st([above_half[0]] * f0, 10, m0),
            encode_st1([3000, 2800], [above_half[1]] * f1, 8, m1)),
        4: (encode_st([200] * f0, 22, m0),
            encode_st1([500, 700], [-100] * f1, 22, m1)),
    }
    for pattern, (st0_word, st1_word) in preset.items():
        for target, word in ((ST0, st0_word), (ST1, st1_word)):
            case.mem_write(target, 8 * context + pattern, word)
            case.model.write_mem(target, 8 * context + pattern, word)

    case.configure(ctrl(1, 1, 1, slot, context))
    go = case.mark()
    case.set_mark(go)

    detected = [case.detect(i, context, 1, 1) for i in cw]

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, zip(cw, detected))
    case.idle(64)

    case.settle()
    case.counters(5)
    case.check_context(context)
    return [case]


def extremes(taps):
    case = Case("extremes", taps)
    slot = 1
    strong, mixed, quiet = 0, 31, 11
    rng = random.Random(92)

    # One wide tap, sixteen branch means 32 apart and no log-variance term put
    # every branch but the right one at or near the 511 limit.
    order = list(range(16))
    for _ in range(4):
        rng.shuffle(order)
    means = [[-240 + 32 * order[8 * beta + p] for beta in range(2)] for p in range(8)]
    strong_words = [(encode_pa0([511] + [0] * (taps - 1)), encode_pa1(means[p], 0)) for p in range(8)]
    mixed_words = []
    for p in range(8):
        coefs = [rng.randrange(-512, 512) for _ in range(taps)]
        branch_means = [rng.randrange(-1024, 1024), rng.randrange(-1024, 1024)]
        mixed_words.append((encode_pa0(coefs), encode_pa1(branch_means, rng.randrange(256))))

    # samples that put the filter output on the mean of the written branch
    bits = [rng.randrange(2) for _ in range(CODEWORD_BITS)]
    designed = []
    for k in range(CODEWORD_BITS):
        older = [bits[k - i] if k >= i else 0 for i in range(4)]
        target = means[4 * older[2] + 2 * older[1] + older[0]][older[3]]
        designed.append(min(range(-128, 128), key=lambda x: abs(rsh(511 * x, 8) - target)))
    uniform = [rng.randrange(-128, 128) for _ in range(CODEWORD_BITS)]
    extreme = [rng.choice((-128, 127)) for _ in range(CODEWORD_BITS)]
    extreme2 = [rng.choice((-128, -127, 126, 127)) for _ in range(CODEWORD_BITS)]
    silent = [0] * CODEWORD_BITS
    cw = [case.add_codeword(s) for s in (designed, uniform, extreme, extreme2, silent)]
    contexts = [strong, mixed, strong, mixed, quiet]

    # A silent codeword is detected as all zeros, so only pattern 0 takes sums
    # (the deviations of its zero samples from the reference levels). Patterns 1
    # to 7 of the quiet context fold to their old words less a sixteenth and
    # keep exponent 0. The fold sizes a word from the longest field of each group
    # of (F + 3) // 4 in turn. In the word of pattern p only the fields in place
    # p mod (F + 3) // 4 of their group have 10 bits, so every place leads its
    # groups in some word of patterns 1 to 7.
    f0, m0, f1, m1 = ST_SHAPE[taps]
    small = random.Random(94)

    def small_fields(count, pattern):
        lanes = (count + 3) // 4
        return [small.choice((-1, 1)) * (small.randrange(650, 1001) if f % lanes == pattern % lanes
                                         else small.randrange(100, 501)) for f in range(count)]

    quiet_words = [(encode_st(small_fields(f0, p), 0, m0),
                    encode_st1([small.randrange(100, 400) for _ in range(2)], small_fields(f1, p), 0, m1))
                   for p in range(8)]

    case.power_up()
    case.program_context(strong, strong_words)
    case.program_context(mixed, mixed_words)
    case.program_context(quiet, mixed_words, clear_st=False)
    for p, words in enumerate(quiet_words):
        for target, word in zip((ST0, ST1), words):
            case.mem_write(target, 8 * quiet + p, word)
            case.model.write_mem(target, 8 * quiet + p, word)
    case.configure(ctrl(1, 1, 0, slot, strong))
    go = case.mark()
    case.set_mark(go)

    detected = [case.detect(cw[i], contexts[i], 1, 0) for i in range(len(cw))]
    for p in range(1, 8):
        mantissas, exponent = decode_st(case.model.read_mem(ST0, 8 * quiet + p), f0, m0)
        assert exponent == 0 and max(abs(v) for v in mantissas) in range(512, 1024), (p, exponent, mantissas)
    strong_params = params_from_pa([w[0] for w in strong_words], [w[1] for w in strong_words], taps)
    spread = max_candidate_spread(case.samples[cw[0]], strong_params)
    assert spread == 2044, "designed codeword reaches a candidate spread of only %d" % spread

    case.bus_wait(go)
    case.idle(8)
    marks = round_robin(case, slot, zip(cw, detected), marked=True)
    case.idle(64)

    for i in range(len(cw) - 1):
        case.wait_mark(marks[i])
        case.wait_cycles(100)
        case.write(CTRL, ctrl(1, 1, 0, slot, contexts[i + 1]))
        case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 600)

    case.settle()
    case.counters(len(cw))
    case.check_context(strong)
    case.check_context(mixed)
    case.check_context(quiet)
    return [case]


def max_candidate_spread(samples, params):
    _, trace = detect_trace(samples, params)
    spread = 0
    previous = [0] * 8
    for step in trace:
        if "bm" not in step:
            continue
        for s in range(8):
            half = s >> 1
            cand0 = (previous[half] + step["bm"][s]) % 4096
            cand1 = (previous[4 + half] + step["bm"][8 + s]) % 4096
            spread = max(spread, abs(modulo_diff(cand0, cand1)))
        previous = step["pm"]
    return spread


def st_race(taps, release="1.1"):
    case = Case("st_race", taps, release)
    slot, context = 3, 8
    channel = Channel(seed=102)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(4)]
    f0, m0, f1, m1 = ST_SHAPE[taps]
    base = 8 * context
    rng = random.Random(103)

    def st_word(target):
        if target == ST0:
            return encode_st([rng.randrange(-(1 << (m0 - 2)), 1 << (m0 - 2)) for _ in range(f0)],
                             rng.randrange(0, 4), m0)
        return encode_st1([rng.randrange(1000, 30000) for _ in range(2)],
                          [rng.randrange(-(1 << (m1 - 2)), 1 << (m1 - 2)) for _ in range(f1)],
                          rng.randrange(0, 4), m1)

    # writes timed against the fold at the end of codeword n: (n, bit, extra cycles, target, pattern)
    races = [(0, 4060, 0, ST0, 0), (1, 4095, 8, ST1, 3), (3, 4095, 24, ST0, 7)]
    words = [st_word(target) for _, _, _, target, _ in races]
    early = (3, 2000, 0, ST1, 6)
    early_word = st_word(ST1)
    read_race = (2, 4095, 2, ST0, 5)

    case.power_up()
    case.program_context(context, training_words(104, taps))
    case.configure(ctrl(1, 1, 0, slot, context))
    go = case.mark()
    case.set_mark(go)

    # the writes either land before the fold and are folded, or after it and stand
    outcomes = []
    read_values = None
    for landing in ("before", "after"):
        model = copy.deepcopy(case.model)
        expected = []
        before_read = None
        for n in range(4):
            for (codeword, _, _, target, pattern), word in zip(races, words):
                if codeword == n and landing == "before":
                    model.write_mem(target, base + pattern, word)
            if n == early[0]:
                model.write_mem(early[3], base + early[4], early_word)
            if n == read_race[0]:
                before_read = model.read_mem(read_race[3], base + read_race[4])
            expected.append(model.process(case.samples[cw[n]], context, 1, 0))
            if n == read_race[0]:
                read_values = (before_read, model.read_mem(read_race[3], base + read_race[4]))
            for (codeword, _, _, target, pattern), word in zip(races, words):
                if codeword == n and landing == "after":
                    model.write_mem(target, base + pattern, word)
        outcomes.append(model)
        if landing == "before":
            case.expected = expected
    assert case.expected == expected
    case.model = outcomes[0]
    detected = list(range(4))

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, zip(cw, detected))
    case.idle(64)

    for n in range(4):
        if n == early[0]:
            case.stage(early_word)
            case.wait_bit(early[0], early[1])
            case.mem_write(early[3], base + early[4], early_word)
        for (codeword, bit, extra, target, pattern), word in zip(races, words):
            if codeword == n:
                case.stage(word)
                case.wait_bit(codeword, bit)
                if extra:
                    case.wait_cycles(extra)
                case.mem_write(target, base + pattern, word)
        if n == read_race[0]:
            case.wait_bit(read_race[0], read_race[1])
            case.wait_cycles(read_race[2])
            case.mem_read(read_race[3], base + read_race[4], read_values[0], READ_EITHER, read_values[1])

    case.settle()
    case.counters(4)
    raced = {(target, pattern) for _, _, _, target, pattern in races}
    for p in range(8):
        for target in (ST0, ST1):
            first_value = outcomes[0].read_mem(target, base + p)
            second_value = outcomes[1].read_mem(target, base + p)
            if (target, p) in raced:
                case.mem_read(target, base + p, first_value, READ_EITHER, second_value)
            else:
                assert first_value == second_value
                case.mem_read(target, base + p, first_value)
    return [case]


def xcheck(taps):
    case = Case("xcheck", taps)
    slot, context = 2, 17
    value = ctrl(1, 1, 1, slot, context)
    channel = Channel(seed=112)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(2)]

    # registers after reset
    case.power_up()
    case.read(CTRL, 0)
    case.read(MEM_CMD, 0)
    for address in DATA:
        case.read(address, 0)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)

    # register map
    case.write(0x020, 0xFFFF_FFFF)
    case.read(0x020, 0)
    case.read(0xFFC, 0)
    case.write(CTRL | 3, ctrl(0, 1, 0, 3, 21))
    case.read(CTRL, ctrl(0, 1, 0, 3, 21))
    case.write(CTRL, 0xFFFF_FFFE)
    case.read(CTRL, 0x1F36)
    case.write(CTRL, 0)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 40)
    case.write(ID, 0)
    case.read(ID, ID_VALUE)
    case.write(STATUS, 0xFFFF_FFFF)
    case.read(STATUS, CFG_SYNC)

    # staging words hold while the idle bus parks on writes to them
    staged = 0xDEAD_BEEF_0BAD_F00D_1234_5678_9ABC_DEF0
    case.stage(staged)
    case.wait_pclk(16)
    for i, address in enumerate(DATA):
        case.read(address, (staged >> (32 * i)) & 0xFFFF_FFFF)

    # memory commands, with every staging word set before each read that clears some
    case.stage(staged)
    case.status(7, 0)
    case.stage(staged)
    case.status(255, 0)
    case.read(MEM_CMD, (CORE_STATUS << 8) | 255)
    for target in (5, 6, 7):
        case.mem_read(target, 0, mode=READ_ERROR)
        case.mem_write(target, 0, 0, EXPECT_ERROR)
    case.mem_write(CORE_STATUS, CW_COUNT, 0, EXPECT_ERROR)
    case.stage(staged)
    case.mem_write(PA0, 8 * 30, 0x9ABC_DEF0 & ((1 << 30) - 1))
    case.stage(staged)
    case.mem_read(PA0, 8 * 30, 0x9ABC_DEF0 & ((1 << 30) - 1))
    case.stage(staged)
    case.mem_write(PA1, 8 * 30, 0x0000_0000_3FFF_FFFF)
    case.stage(staged)
    case.mem_read(PA1, 8 * 30, 0x3FFF_FFFF)
    case.mem_write(ST1, 8 * 30, (1 << 127) | 1)
    case.mem_read(ST1, 8 * 30, (1 << 127) | 1)
    case.mem_write(ST0, 8 * 30, staged)
    case.mem_read(ST0, 8 * 30, staged)

    case.program_context(context, training_words(113, taps))
    case.configure(value)
    go = case.mark()
    case.set_mark(go)
    detected = [case.detect(cw[i], context, 1, 1) for i in range(2)]
    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, zip(cw, detected))
    case.idle(64)
    case.settle()
    case.counters(2)

    # gated registers see the APB reset with no write around it
    case.mem_read(PA0, 8 * context + 7, case.model.read_mem(PA0, 8 * context + 7))
    case.stage(0x1111_2222_3333_4444_5555_6666_7777_8888)
    case.apb_reset(True)
    case.wait_pclk(20)
    case.apb_reset(False)
    case.read(CTRL, 0, flags=MUST_WAIT)
    case.read(MEM_CMD, 0)
    for address in DATA:
        case.read(address, 0)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 40)
    case.status(CTRL_APPLIED, 0)

    # core reset in the middle of a memory write, with no traffic around it
    spare_address = 8 * 30 + 1
    spare_old = 0x1555_5555
    spare_new = 0x2AAA_AAAA
    case.mem_write(PA0, spare_address, spare_old)
    case.stage(spare_new)
    case.core_reset_later(6, len(case.expected))
    case.mem_write(PA0, spare_address, spare_new, EXPECT_ERROR)
    case.poll_register(STATUS, CORE_RESET, CORE_RESET, 10)
    case.wait_pclk(20)
    case.core_reset(False)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
    case.mem_read(PA0, spare_address, spare_new, READ_EITHER, spare_old)
    case.status(CW_COUNT, 0)
    case.status(REFRESH_CYCLES, 0)
    case.check_context(context)
    return [case]


def load_race(taps, case=None):
    case = case if case is not None else Case("load_race", taps)
    slot, context, pattern = 1, 26, 2
    address = 8 * context + pattern
    channel = Channel(seed=172)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in LOAD_RACE_LEADS]
    defaults = training_words(173, taps)
    other = training_words(174, taps, sigma=[16.0] * 8)[pattern][1]

    case.power_up()
    case.program_context(context, defaults, clear_st=False)
    case.configure(ctrl(1, 0, 0, slot, context))
    marks = [case.mark() for _ in cw]

    # Each codeword follows its mark a few cycles later than the one before,
    # while the write to PA1 of one of its patterns starts at the mark, so the
    # write moves across the shadow load. The first allowed output is that of a
    # load that takes the new word, the second that of one that takes the old.
    for i, (index, lead, mark) in enumerate(zip(cw, LOAD_RACE_LEADS, marks)):
        word = other if i % 2 == 0 else defaults[pattern][1]
        takes_new = copy.deepcopy(case.model)
        takes_new.write_mem(PA1, address, word)
        number = case.detect(index, context, 0, 0, writes=[(PA1, address, word)])
        case.alternatives[number] = case.expected[number]
        case.expected[number] = takes_new.process(case.samples[index], context, 0, 0)
        assert case.expected[number] != case.alternatives[number]
        assert takes_new.pa1 == case.model.pa1

        case.stage(word)
        case.set_mark(mark)
        case.mem_write(PA1, address, word, SHOW_CYCLE)
        case.wait_done()
        case.bus_wait(mark)
        case.idle(lead)
        case.send(index, slot, number, TIMED)
    case.idle(64)

    case.settle()
    case.counters(len(cw))
    case.check_parameters(context)
    return [case]


def reset_edges(taps, case=None):
    case = case if case is not None else Case("reset_edges", taps)
    slot, context = 1, 19
    value = ctrl(1, 0, 0, slot, context)

    # ps after a rising edge of clk (period 941) or pclk (period 5,000), with
    # falls within 10 ps on both sides of every edge
    core_offsets = [3, 8, 236, 466, 475, 703, 933, 938]
    apb_offsets = [4, 9, 1250, 2496, 2505, 3800, 4991, 4996]
    channel = Channel(seed=122)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(len(core_offsets) + 1)]

    case.power_up()
    case.program_context(context, training_words(123, taps), clear_st=False)
    case.configure(value)
    marks = [case.mark() for _ in cw]

    # no adaptation, so a cut codeword leaves nothing behind
    detected = [case.detect(i, context, 0, 0) for i in cw]

    for index, number, mark in zip(cw, detected, marks):
        case.bus_wait(mark)
        case.idle(8)
        case.send(index, slot, number, TIMED)
    case.idle(64)

    # rst_n falls while a codeword is being detected, one offset per codeword
    for i, offset in enumerate(core_offsets):
        case.set_mark(marks[i])
        case.wait_bit(detected[i], 100 + 37 * i)
        case.core_reset_at(offset, detected[i] + 1)
        case.poll_register(STATUS, CORE_RESET, CORE_RESET, 10)
        case.wait_pclk(3)
        case.core_reset(False)
        case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
        case.status(CTRL_APPLIED, value)
        case.model.reset_core()
    case.set_mark(marks[-1])
    case.settle()
    case.counters(1)

    # presetn falls inside the last cycle of a register read, which must end
    # normally, and is held for two pclk cycles. The read after it starts
    # before the APB side's reset is asserted and ends after its release.
    for offset in apb_offsets:
        case.apb_reset_at(offset, 2)
        case.read(ID, ID_VALUE)
        case.read(CTRL, 0, flags=MUST_WAIT)
        case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 40)
        case.configure(value)
    return [case]


def refresh_cancel(taps, case=None):
    case = case if case is not None else Case("refresh_cancel", taps)
    first = len(case.expected)
    slot, context = 2, 5
    base = 8 * context
    channel = Channel(seed=132)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(13)]
    new_pa = [training_words(seed, taps, sigma=[sigma] * 8) for seed, sigma in ((134, 12.0), (135, 8.0))]
    new_st = training_st(Channel(seed=136, sigma=[10.0] * 8), taps, codewords=2)
    late_pa = training_words(137, taps, sigma=[14.0] * 8)[7]
    later_pa = training_words(138, taps, sigma=[9.0] * 8)[6]
    fold_pa = training_words(139, taps, sigma=[13.0] * 8)[5]
    locked_pa = training_words(140, taps, sigma=[7.0] * 8)[4]

    # The bus idles after cw0, cw3 and cw6 with their refreshes held. The first
    # two gaps hold the APB writes, and each is longer than a refresh after them.
    case.power_up()
    case.program_context(context, training_words(133, taps))
    case.configure(ctrl(1, 1, 1, slot, context))
    go = case.mark()
    resume = [case.mark() for _ in range(9)]
    case.set_mark(go)

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, [(cw[0], case.detect(cw[0], context, 1, 1))], TIMED)

    # part 1: writes to PA after the fold of cw0 cancel its refresh
    case.wait_bit(first, CODEWORD_BITS - 1)
    case.wait_cycles(FOLD_MARGIN)
    case.write_context(context, new_pa[0], (PA0, PA1))
    case.wait_cycles(5 * REFRESH_BUDGET)
    case.set_mark(resume[0])
    case.bus_wait(resume[0])
    round_robin(case, slot, [(cw[1], case.detect(cw[1], context, 1, 1))], TIMED)

    # the refresh would have ended by this bit
    case.wait_bit(first + 1, 3700)
    case.check_parameters(context)
    case.set_mark(resume[1])
    case.bus_wait(resume[1])
    round_robin(case, slot, [(cw[i], case.detect(cw[i], context, 1, 1)) for i in (2, 3)], TIMED)

    # part 2: writes to PA and ST after the fold of cw3
    case.wait_bit(first + 3, CODEWORD_BITS - 1)
    case.wait_cycles(FOLD_MARGIN)
    case.write_context(context, new_pa[1], (PA0, PA1))
    case.write_context(context, new_st, (ST0, ST1))
    case.wait_cycles(2 * REFRESH_BUDGET)
    case.set_mark(resume[2])
    case.bus_wait(resume[2])
    round_robin(case, slot, [(cw[4], case.detect(cw[4], context, 1, 1))], TIMED)
    case.wait_bit(first + 4, 3700)
    case.check_parameters(context)
    case.set_mark(resume[3])
    case.bus_wait(resume[3])
    round_robin(case, slot, [(cw[i], case.detect(cw[i], context, 1, 1)) for i in (5, 6)], TIMED)
    case.wait_bit(first + 6, CODEWORD_BITS - 1)
    case.wait_cycles(FOLD_MARGIN)
    case.check_context(context)

    # part 3: writes once cw7 has started detection. The first write waits for
    # the refresh from the fold of cw6, and the second meets none. Both land
    # before the fold of cw7, which the status read after them shows.
    late_writes = [(PA1, base + 7, late_pa[1]), (PA0, base + 7, late_pa[0])]
    case.set_mark(resume[4])
    case.bus_wait(resume[4])
    round_robin(case, slot, [(cw[7], case.detect(cw[7], context, 1, 1, late_writes))], TIMED)
    case.stage(late_pa[1])
    case.wait_bit(first + 7, 0)
    case.mem_write(PA1, base + 7, late_pa[1], REFRESH_WAIT)
    case.mem_write(PA0, base + 7, late_pa[0])
    case.poll_status(ACTIVITY, 0b0010, 0b1110, 1)
    case.check_parameters(context)
    case.set_mark(resume[5])
    case.bus_wait(resume[5])

    # Once more with cw8, so that the codeword whose refresh holds the write sits
    # in the other sample buffer from the one before.
    later_writes = [(PA1, base + 6, later_pa[1]), (PA0, base + 6, later_pa[0])]
    round_robin(case, slot, [(cw[8], case.detect(cw[8], context, 1, 1, later_writes))], TIMED)
    case.idle(64)
    case.stage(later_pa[1])
    case.wait_bit(first + 8, 0)
    case.mem_write(PA1, base + 6, later_pa[1], REFRESH_WAIT)
    case.mem_write(PA0, base + 6, later_pa[0])
    case.poll_status(ACTIVITY, 0b0010, 0b1110, 1)
    case.check_parameters(context)

    # part 4: the fold of cw9 in the status word, alone on an idle bus
    case.set_mark(resume[6])
    case.bus_wait(resume[6])
    round_robin(case, slot, [(cw[9], case.detect(cw[9], context, 1, 1))], TIMED)
    case.idle(64)
    case.wait_bit(first + 9, CODEWORD_BITS - 1)
    case.wait_cycles(FOLD_READ_DELAY)
    case.mem_read(CORE_STATUS, ACTIVITY, 0b0100, flags=SHOW_CYCLE)

    # A write to PA during the fold of cw10, with the bus idle, lands at once, and
    # cw11 is loaded with the written word. Release 1.0 leaves the refresh from
    # that fold queued, so it overwrites the word once cw11 starts. Release 1.1
    # cancels it.
    fold_write = [(PA1, base + 5, fold_pa[1])]
    case.set_mark(resume[7])
    case.bus_wait(resume[7])
    round_robin(case, slot, [(cw[10], case.detect(cw[10], context, 1, 1, fold_writes=fold_write))], TIMED)
    if case.release == "1.0":
        refreshed = dict(case.model.pending)
        assert base + 5 in refreshed and refreshed[base + 5][1] != fold_pa[1]
    else:
        assert case.model.pending is None
    case.idle(64)
    case.stage(fold_pa[1])
    case.wait_bit(first + 10, CODEWORD_BITS - 1)
    case.wait_cycles(FOLD_WRITE_DELAY)
    case.mem_write(PA1, base + 5, fold_pa[1], SHOW_CYCLE)
    case.check_parameters(context)

    # The same write during the fold of cw11, with cw12 detecting, waits for the
    # refresh from that fold and lands after it.
    locked_write = [(PA1, base + 4, locked_pa[1])]
    case.set_mark(resume[8])
    case.bus_wait(resume[8])
    eleventh = case.detect(cw[11], context, 1, 1)
    settled = case.model.read_mem(PA1, base + 5)
    twelfth = case.detect(cw[12], context, 1, 1, locked_write)
    round_robin(case, slot, [(cw[11], eleventh), (cw[12], twelfth)], TIMED)
    case.idle(64)

    # a refresh from the fold of cw10 has ended by this bit
    case.wait_bit(eleventh, 3700)
    case.mem_read(PA1, base + 5, settled)
    case.stage(locked_pa[1])
    case.wait_bit(eleventh, CODEWORD_BITS - 1)
    case.wait_cycles(FOLD_WRITE_DELAY)
    case.mem_write(PA1, base + 4, locked_pa[1], REFRESH_WAIT | SHOW_CYCLE)
    case.check_parameters(context)

    case.settle()
    case.counters(13)
    case.check_context(context)
    return [case]


# a PA word as the next codeword to start detection finds it
def word_at_start(model, target, address):
    for refreshed, words in model.pending or []:
        if refreshed == address:
            return words[target - PA0]
    return model.read_mem(target, address)


def fold_write_timing(taps, case=None):
    case = case if case is not None else Case("fold_write_timing", taps)
    first = len(case.expected)
    slot, context, other = 0, 9, 10
    base = 8 * context
    channel = Channel(seed=192)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(12)]
    new_pa = training_words(193, taps, sigma=[12.0] * 8)
    new_st1 = training_st(Channel(seed=194, sigma=[10.0] * 8), taps, codewords=2)[5][1]
    value = ctrl(1, 1, 1, slot, context)

    case.power_up()
    case.program_context(context, training_words(195, taps))
    case.configure(value)
    resume = [case.mark() for _ in range(9)]
    numbers = []

    # One codeword on an idle bus for each write, placed in a cycle after the
    # codeword's last bit: before the fold, in its first and last cycle, in the
    # cycle in which it is done, during it to another context, an ST write that
    # waits for it, and during a fold with REFRESH_EN clear. The codeword after
    # each is sent once the write has ended, so it is loaded with the written word.
    placed = [
        (FOLD_FIRST - 1, PA1, base + 0, "before"),
        (FOLD_FIRST, PA0, base + 1, "fold"),
        (FOLD_LAST, PA1, base + 2, "fold"),
        (FOLD_DONE, PA0, base + 3, "after"),
        (20, PA1, 8 * other + 4, "fold"),
        (20, ST1, base + 5, "after"),
        (20, PA1, base + 6, "fold"),
    ]
    reads = []
    for i, (offset, target, address, landing) in enumerate(placed):
        refresh = int(i < 6)
        word = new_st1 if target == ST1 else new_pa[address % 8][target - PA0]
        write = [(target, address, word)]

        # the refresh from this fold changes the words that the read-back compares
        if refresh:
            pattern = base + (4 if address // 8 == other else address % 8)
            probe = copy.deepcopy(case.model)
            probe.process(case.samples[cw[i]], context, 1, 1)
            refreshed = dict(probe.pending)[pattern]
            assert refreshed != (probe.read_mem(PA0, pattern), probe.read_mem(PA1, pattern))
            assert target == ST1 or address != pattern or refreshed[target - PA0] != word

        numbers.append(case.detect(cw[i], context, 1, refresh, writes=write if landing == "before" else (),
                                   fold_writes=write if landing == "fold" else ()))
        if landing == "after":
            case.model.write_mem(target, address, word)

        if i == 6:
            case.configure(ctrl(1, 1, 0, slot, context))
        case.bus_wait(resume[i])
        case.send(cw[i], slot, numbers[i], TIMED)
        case.set_mark(resume[i])
        if reads:
            # a refresh from the fold before has ended by this bit
            case.wait_bit(numbers[i], 3600)
            for read_target, read_address in reads:
                case.mem_read(read_target, read_address, case.model.read_mem(read_target, read_address))
        case.mem_write_at(target, address, word, numbers[i], offset)
        if target == ST1:
            case.mem_read(ST1, address, word)
        reads = [(PA0, base + address % 8), (PA1, base + address % 8)]
        if address // 8 == other:
            reads.append((target, address))
    case.configure(value)

    # Back-to-back folds. cw8 starts detection during the fold of cw7, after the
    # write to it has landed, and cw9 in the cycle after the fold of cw8 is done.
    # cw8 and cw9 are loaded before the write that lands in the fold before them,
    # so each write puts back the word that PA holds and changes no detected bit.
    chained = [(7, 10, PA1, base + 7, 20), (8, 20, PA0, base + 7, FOLD_DONE + 1)]
    case.bus_wait(resume[7])
    for k, _, _, _, start in chained:
        case.send(cw[k], slot, first + k, TIMED)
        # the next codeword starts detection `start` cycles after the last bit of this one
        case.idle(start + CODEWORD_BITS - 1 + DETECT_LATENCY - CODEWORD_WORDS)
    case.send(cw[9], slot, first + 9, TIMED)
    case.idle(64)
    case.set_mark(resume[7])

    for k, offset, target, address, _ in chained:
        write = [(target, address, word_at_start(case.model, target, address))]
        numbers.append(case.detect(cw[k], context, 1, 1, fold_writes=write))
        assert numbers[k] == first + k
        case.wait_bit(numbers[k], 3600)
        for read_target, read_address in reads:
            case.mem_read(read_target, read_address, case.model.read_mem(read_target, read_address))
        case.mem_write_at(target, address, write[0][2], numbers[k], offset)
        reads = [(PA0, address), (PA1, address)]

    # A write that lands during the fold of cw9, and a core reset before that fold
    # is done. The reset abandons the fold and the cancel, and the words of the
    # context are written again before cw10 and cw11.
    write = [(PA1, base + 1, new_pa[1][1])]
    numbers.append(case.detect(cw[9], context, 1, 1, fold_writes=write))
    case.wait_bit(numbers[9], 3600)
    for read_target, read_address in reads:
        case.mem_read(read_target, read_address, case.model.read_mem(read_target, read_address))
    case.mem_write_at(PA1, base + 1, new_pa[1][1], numbers[9], 5)
    case.wait_cycle(numbers[9], 30)
    case.core_reset(True, len(case.expected))
    case.model.reset_core()
    case.poll_register(STATUS, CORE_RESET, CORE_RESET, 10)
    case.wait_pclk(3)
    case.core_reset(False)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
    case.status(CTRL_APPLIED, value)
    case.program_context(context, new_pa)

    after = [case.detect(cw[k], context, 1, 1) for k in (10, 11)]
    case.set_mark(resume[8])
    case.bus_wait(resume[8])
    round_robin(case, slot, zip(cw[10:], after), TIMED)
    case.idle(64)

    case.settle()
    case.counters(2)
    case.check_context(context)
    case.mem_read(PA1, 8 * other + 4, case.model.read_mem(PA1, 8 * other + 4))
    return [case]


def next_start_write(taps, case=None):
    case = case if case is not None else Case("next_start_write", taps)
    first = len(case.expected)
    slot, context = 1, 12
    base = 8 * context
    new_pa = training_words(203, taps, sigma=[11.0] * 8)

    # The testbench holds 32 distinct outputs, so every codeword here carries the
    # same samples. cw0 to cw3 are detected with the programmed words and share
    # one output.
    sample = case.add_codeword(Channel(seed=202).codeword()[1])

    case.power_up()
    case.program_context(context, training_words(204, taps))
    case.configure(ctrl(1, 1, 1, slot, context))
    go, resume = case.mark(), case.mark()
    case.set_mark(go)

    # A chain of four codewords, each starting detection `start` cycles after the
    # last bit of the one before, with a PA write placed `offset` cycles after that
    # bit. The first two writes land in the cycle in which the next codeword
    # starts, inside the fold and after it is done, and cancel the refresh. The
    # third lands one cycle later and waits for the refresh.
    chained = [(20, 20, PA1, 2), (600, 600, PA0, 3), (600, 601, PA1, 4)]
    case.bus_wait(go)
    case.idle(8)
    for k, (start, _, _, _) in enumerate(chained):
        case.send(sample, slot, first + k, TIMED)
        case.idle(start + CODEWORD_BITS - 1 + DETECT_LATENCY - CODEWORD_WORDS)
    case.send(sample, slot, first + len(chained), TIMED)

    for k, (start, offset, target, pattern) in enumerate(chained):
        address = base + pattern
        probe = copy.deepcopy(case.model)
        probe.process(case.samples[sample], context, 1, 1)
        refreshed = dict(probe.pending)[address]
        held = word_at_start(case.model, target, address)

        # both words change, so the read-back tells a cancel from a write that landed after the refresh
        assert all(refreshed[store - PA0] != word_at_start(case.model, store, address) for store in (PA0, PA1))

        if offset == start:
            # the next codeword is loaded before the write lands, so the write puts back the word it was loaded with
            assert case.detect(sample, context, 1, 1, fold_writes=[(target, address, held)]) == first + k
            case.mem_write_at(target, address, held, first + k, offset)

            # a refresh that was not cancelled has ended by this bit
            case.wait_bit(first + k + 1, 3600)
            for read_target in (PA0, PA1):
                case.mem_read(read_target, address, case.model.read_mem(read_target, address))
        else:
            word = new_pa[pattern][target - PA0]
            assert word != refreshed[target - PA0]
            assert any(other != address and words != (probe.read_mem(PA0, other), probe.read_mem(PA1, other))
                       for other, words in probe.pending)
            assert case.detect(sample, context, 1, 1) == first + k
            case.mem_write_at(target, address, word, first + k, offset, REFRESH_WAIT)
            assert case.detect(sample, context, 1, 1, writes=[(target, address, word)]) == first + k + 1
            case.check_parameters(context)

    # cw4 is loaded with the refreshed words and the last write
    case.set_mark(resume)
    case.bus_wait(resume)
    case.send(sample, slot, case.detect(sample, context, 1, 1), TIMED)
    case.idle(64)

    case.settle()
    case.counters(5)
    case.check_context(context)
    return [case]


def truncate_load(taps, case=None):
    case = case if case is not None else Case("truncate_load", taps)
    slot = 0
    held, other = 5, 6
    channel = Channel(seed=142)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(5)]

    case.power_up()
    case.program_context(held, training_words(143, taps))
    case.program_context(other, training_words(144, taps, sigma=[11.0] * 8), clear_st=False)
    case.configure(ctrl(1, 1, 1, slot, held))
    go = case.mark()
    replacement = case.mark()
    case.set_mark(go)

    # cw1 is cut after 601 words and replaced by cw2, which is still detected
    # with the parameters from before the fold of cw0. The codewords after it
    # use another context without adaptation, so that no detected bit depends
    # on the refresh arithmetic.
    detected = [case.detect(cw[0], held, 1, 1), case.detect(cw[2], held, 1, 1),
                case.detect(cw[3], other, 0, 0), case.detect(cw[4], other, 0, 0)]

    # The gap lets the fold of cw0 end before cw1 starts, so the refresh from
    # that fold is held while the bank of cw1 is loaded.
    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, [(cw[0], detected[0])], TIMED)
    case.idle(2000)
    case.send(cw[1], slot, stop=601)
    case.bus_mark(replacement)
    case.send(cw[2], slot, detected[1], TIMED)
    for s in range(1, 4):
        case.other(s)
    round_robin(case, slot, zip(cw[3:], detected[2:]), TIMED)
    case.idle(64)

    # nothing but the capture runs until cw2 starts detection, and then the refresh does
    case.wait_mark(replacement)
    case.wait_cycles(100)
    case.poll_status(ACTIVITY, 0b0001, 0b1111, 1)
    case.write(CTRL, ctrl(1, 0, 0, slot, other))
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 600)
    case.wait_bit(detected[1], 200)
    case.poll_status(ACTIVITY, 0b1010, 0b1010, 1)

    case.settle()
    case.counters(4, truncs=1)
    return [case]


def quiet(taps):
    case = Case("quiet", taps)
    slot, context = 3, 23
    sigma = [3.0 + 0.5 * transitions(p) for p in range(8)]
    channel = Channel(seed=152, sigma=sigma)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(5)]

    case.power_up()
    case.program_context(context, training_words(153, taps, sigma=sigma))
    case.configure(ctrl(1, 1, 1, slot, context))
    go = case.mark()
    case.set_mark(go)

    detected = []
    for i in cw:
        detected.append(case.detect(i, context, 1, 1))
        assert len(case.model.pending) == 8, "a quiet refresh kept the words of a pattern"

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, zip(cw, detected), TIMED)
    case.idle(64)

    case.settle()
    case.counters(5)
    case.check_context(context)
    return [case]


def keep_defaults(taps, case=None):
    case = case if case is not None else Case("keep_defaults", taps)
    first = len(case.expected)
    slot, context = 1, 27
    defaults = training_words(163, taps)
    rng = random.Random(164)

    # The constant codeword visits one branch only. The noise-free one leaves
    # no deviation in the two newest samples of the window, so a pivot is 0.
    constant = [88] * CODEWORD_BITS
    bits = [rng.randrange(2) for _ in range(CODEWORD_BITS + 2)]
    levels = [2 * b - 1 for b in bits]
    noise_free = [22 * levels[k + 2] + 44 * levels[k + 1] + 22 * levels[k] for k in range(CODEWORD_BITS)]
    channel = Channel(seed=165)
    samples = [constant, noise_free, channel.codeword()[1], channel.codeword()[1]]
    cw = [case.add_codeword(s) for s in samples]

    case.power_up()
    case.program_context(context, defaults)
    case.configure(ctrl(1, 1, 1, slot, context))
    go = case.mark()
    resume = case.mark()
    case.set_mark(go)

    detected = []
    for i in cw[:2]:
        detected.append(case.detect(i, context, 1, 1))
        assert case.model.pending == [], "codeword %d replaced a default" % i
    detected.append(case.detect(cw[2], context, 1, 1))
    assert len(case.model.pending) == 8, "the first normal codeword refreshes only some patterns"
    assert [(case.model.pa0[8 * context + p], case.model.pa1[8 * context + p]) for p in range(8)] == defaults

    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, zip(cw[:3], detected), TIMED)

    # the refreshes from the folds of cw0 and cw1 have ended, and the one from cw2 is held
    case.wait_bit(first + 2, CODEWORD_BITS - 1)
    case.check_parameters(context)
    case.set_mark(resume)

    detected.append(case.detect(cw[3], context, 1, 1))
    case.bus_wait(resume)
    round_robin(case, slot, [(cw[3], detected[3])], TIMED)
    case.idle(64)

    case.settle()
    case.counters(4)
    case.check_context(context)
    return [case]


# A reset of one domain alone at each phase of the two handshakes. A started transfer runs beside the control
# sequence, and the reset pin falls at an offset from its request edge, the rising pclk edge that ends its second
# access cycle. An unblocked access is made in the clk cycle that starts at the third rising clk edge after it.

def apb_reset_commands(taps, case=None):
    case = case if case is not None else Case("apb_reset_commands", taps)
    first = len(case.expected)
    slot, context, spare = 1, 21, 29
    base, spare_base = 8 * context, 8 * spare
    value = ctrl(1, 1, 1, slot, context)
    channel = Channel(seed=212)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(5)]
    locked_pa = training_words(213, taps, sigma=[9.0] * 8)
    locked_st = training_st(Channel(seed=214, sigma=[12.0] * 8), taps, codewords=2)
    rng = random.Random(215)
    spare_words = [rng.getrandbits(128) for _ in range(4)]

    case.power_up()
    case.program_context(context, training_words(216, taps))
    for p, word in enumerate(spare_words):
        case.mem_write(ST1, spare_base + p, word)
        case.model.write_mem(ST1, spare_base + p, word)
    case.configure(value)
    resume = [case.mark() for _ in cw]

    # Each codeword waits for its mark, set once the codeword before has left and CTRL is written again after
    # the reset configuration, so that it starts detection three cycles after its last word.
    for k, index in enumerate(cw):
        case.bus_wait(resume[k])
        case.idle(8)
        case.send(index, slot, first + k, TIMED)
    case.idle(64)

    # cw0: a read of ST taken in the fold of cw0 is waiting for its grant when the APB side's reset is asserted
    assert case.detect(cw[0], context, 1, 1) == first
    case.set_mark(resume[0])
    case.mem_start(ST0, base + 1, False, flags=ABANDONED, codeword=first, offset=FOLD_FIRST + 1)
    case.apb_reset_placed(-3750, 1)
    case.mem_read(ST1, spare_base, spare_words[0], flags=RESET_WAIT | MAY_WAIT)
    case.configure(value)

    # cw1: a PA write behind the refresh from the fold of cw0, and a status read first after the reset. Then a
    # read of ST whose request rises in the fold of cw1 at the edge at which the reset is asserted.
    word = locked_pa[3][1]
    assert case.detect(cw[1], context, 1, 1, writes=[(PA1, base + 3, word)]) == first + 1
    case.stage(word)
    case.set_mark(resume[1])
    case.wait_bit(first + 1, 0)
    case.mem_start(PA1, base + 3, True, word, ABANDONED)
    case.apb_reset_placed(21250, 3)
    case.mem_read(CORE_STATUS, CW_COUNT, 1, flags=RESET_WAIT | MAY_WAIT)
    case.mem_read(PA1, base + 3, word)
    case.mem_start(ST0, base + 2, False, flags=ABANDONED, codeword=first + 1, offset=FOLD_FIRST + 1)
    case.apb_reset_placed(-8000, 1)
    case.mem_read(ST1, spare_base + 1, spare_words[1], flags=RESET_WAIT | MAY_WAIT)
    case.configure(value)

    # cw2: an ST write behind the refresh lock, and a read of another ST word of the context first after the reset
    word = locked_st[5][1]
    unfolded = case.model.read_mem(ST0, base + 4)
    assert case.detect(cw[2], context, 1, 1, writes=[(ST1, base + 5, word)]) == first + 2
    case.stage(word)
    case.wait_bit(first + 1, CODEWORD_BITS - 1)
    case.set_mark(resume[2])
    case.wait_bit(first + 2, 0)
    case.mem_start(ST1, base + 5, True, word, ABANDONED)
    case.apb_reset_placed(21250, 3)
    case.mem_read(ST0, base + 4, unfolded, flags=RESET_WAIT | MAY_WAIT)
    case.mem_read(ST1, base + 5, word)
    case.configure(value)

    # cw3: the first command after the reset is a write of the zero words that DATA0 to DATA3 then hold
    word = locked_pa[6][0]
    assert case.detect(cw[3], context, 1, 1, writes=[(PA0, base + 6, word)]) == first + 3
    case.stage(word)
    case.wait_bit(first + 2, CODEWORD_BITS - 1)
    case.set_mark(resume[3])
    case.wait_bit(first + 3, 0)
    case.mem_start(PA0, base + 6, True, word, ABANDONED)
    case.apb_reset_placed(21250, 3)
    case.mem_write(ST1, spare_base + 2, 0, RESET_WAIT | MAY_WAIT)
    case.model.write_mem(ST1, spare_base + 2, 0)
    for address in DATA:
        case.read(address, 0)
    case.mem_read(ST1, spare_base + 2, 0)
    case.mem_read(PA0, base + 6, word)
    case.configure(value)

    # cw4: a second reset while the first command after the first one waits, which is then made whole or not at all
    word = locked_pa[2][1]
    assert case.detect(cw[4], context, 1, 1, writes=[(PA1, base + 2, word)]) == first + 4
    case.stage(word)
    case.wait_bit(first + 3, CODEWORD_BITS - 1)
    case.set_mark(resume[4])
    case.wait_bit(first + 4, 0)
    case.mem_start(PA1, base + 2, True, word, ABANDONED)
    case.apb_reset_placed(21250, 3)
    case.mem_start(ST1, spare_base + 3, True, 0, ABANDONED, START_AT_ONCE)
    # the request of the started write rises 15 ns after the edge it would have had without the reset
    case.apb_reset_placed(41250, 3)
    case.mem_read(ST1, spare_base + 3, spare_words[3], READ_EITHER, 0, RESET_WAIT | MAY_WAIT)
    case.mem_read(PA1, base + 2, word)

    case.settle()
    case.counters(len(cw))
    case.check_context(context)
    return [case]


def apb_reset_phases(taps, case=None):
    case = case if case is not None else Case("apb_reset_phases", taps)
    spare = 28
    rng = random.Random(222)
    case.power_up()

    # The APB side's reset is asserted one edge before the request would rise, at the edge at which it rises,
    # while the acknowledge is up, and at the edge at which the request falls. The last one is a read, whose
    # data must not reach DATA0 to DATA3.
    placed = [(-11500, True, False), (-8000, True, True), (1500, True, True), (6500, False, False)]
    for i, (offset, write, made) in enumerate(placed):
        address = 8 * spare + i
        old, new = rng.getrandbits(30), rng.getrandbits(30)
        case.mem_write(PA0, address, old)
        case.model.write_mem(PA0, address, old)
        if write:
            case.mem_start(PA0, address, True, new, ABANDONED)
            case.apb_reset_placed(offset, 1)
            case.mem_read(PA0, address, new if made else old, flags=RESET_WAIT | MAY_WAIT)
            if made:
                case.model.write_mem(PA0, address, new)
        else:
            case.mem_start(PA0, address, False, flags=ABANDONED)
            case.apb_reset_placed(offset, 1)
            case.read(DATA[0], 0, flags=MUST_WAIT)
            for register in DATA[1:]:
                case.read(register, 0)
            case.mem_read(PA0, address, old)
    return [case]


def apb_reset_configuration(taps, case=None):
    case = case if case is not None else Case("apb_reset_configuration", taps)
    slot, context = 2, 24
    value = ctrl(1, 1, 1, slot, context)
    changed = ctrl(1, 0, 0, 3, 25)
    index = case.add_codeword(Channel(seed=232).codeword()[1])

    case.power_up()
    case.program_context(context, training_words(233, taps))
    case.configure(value)
    go = case.mark()
    case.set_mark(go)
    number = case.detect(index, context, 1, 1)
    case.bus_wait(go)
    case.idle(8)
    case.send(index, slot, number, TIMED)
    case.idle(64)

    # CTRL written during the capture, whose request the reset drops before the capture ends
    case.wait_cycles(100)
    case.write_start(CTRL, changed)
    case.apb_reset_placed(21250, 3)
    case.mem_read(CORE_STATUS, CTRL_APPLIED, value, flags=MAY_WAIT)
    case.read(CTRL, 0)
    case.read(STATUS, 0, CFG_SYNC)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 400)
    case.status(CTRL_APPLIED, 0)
    case.settle()
    case.counters(1)

    # the reset while the acknowledge of a CTRL write is up, and at the edge at which its request falls
    for offset in (1500, 6500):
        case.write_start(CTRL, changed)
        case.apb_reset_placed(offset, 1)
        case.read(CTRL, 0, flags=MUST_WAIT)
        case.poll_register(STATUS, CFG_SYNC, CFG_SYNC, 40)
        case.status(CTRL_APPLIED, 0)
    return [case]


# after a core reset ends, the sequence waits for CORE_RESET to read 1 and gives the pin back
def release_core(case):
    case.poll_register(STATUS, CORE_RESET, CORE_RESET, 10)
    case.wait_pclk(3)
    case.core_reset(False)


def core_reset_commands(taps, case=None):
    case = case if case is not None else Case("core_reset_commands", taps)
    slot, context, spare = 2, 22, 29
    base, spare_base = 8 * context, 8 * spare
    value = ctrl(1, 1, 1, slot, context)
    channel = Channel(seed=242)
    cw = [case.add_codeword(channel.codeword()[1]) for _ in range(3)]
    locked = training_words(243, taps, sigma=[10.0] * 8)[3][1]
    programmed = training_words(245, taps)
    spare_word = random.Random(244).getrandbits(30)

    case.power_up()
    case.program_context(context, programmed)
    case.mem_write(PA0, spare_base, spare_word)
    case.model.write_mem(PA0, spare_base, spare_word)
    case.configure(value)
    go, resume = case.mark(), case.mark()
    case.set_mark(go)

    # cw1 is cut by the core reset while a PA write waits for the refresh from the fold of cw0
    number = case.detect(cw[0], context, 1, 1)
    cut_model = copy.deepcopy(case.model)
    case.expected.append(cut_model.process(case.samples[cw[1]], context, 1, 1))
    cut = len(case.expected) - 1
    case.model.reset_core()
    case.bus_wait(go)
    case.idle(8)
    round_robin(case, slot, [(cw[0], number), (cw[1], cut)])

    case.stage(locked)
    case.wait_bit(cut, 0)
    case.mem_start(PA1, base + 3, True, locked, EXPECT_ERROR)
    case.core_reset_placed(21250, 0, cut + 1)
    release_core(case)

    # the first command after the release, a write of the staged word, is refused
    case.mem_write(PA0, spare_base, locked, EXPECT_ERROR)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
    case.status(CTRL_APPLIED, value)
    case.mem_read(PA0, spare_base, spare_word)
    case.mem_read(PA1, base + 3, locked, READ_NOT)

    # cw2: a read of ST taken in the fold of cw2 when the core reset comes
    case.program_context(context, programmed)
    number = case.detect(cw[2], context, 1, 1)
    case.set_mark(resume)
    case.bus_wait(resume)
    case.idle(8)
    case.send(cw[2], slot, number, TIMED)
    case.idle(64)
    case.mem_start(ST0, base + 1, False, flags=EXPECT_ERROR, codeword=number, offset=FOLD_FIRST + 1)
    case.core_reset_placed(0, 4000, number + 1)
    case.model.reset_core()
    release_core(case)
    case.mem_read(CORE_STATUS, CW_COUNT, mode=READ_ERROR)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
    case.status(CW_COUNT, 0)
    case.mem_read(PA0, spare_base, spare_word)
    return [case]


def core_reset_phases(taps, case=None):
    case = case if case is not None else Case("core_reset_phases", taps)
    spare, probe = 28, 27
    rng = random.Random(252)
    case.power_up()

    # The core's reset is asserted before the request rises, two clk edges after it rises and before the core
    # takes it, in the cycle of a status read, while the acknowledge is up, and while the acknowledge falls after
    # the APB side has seen it. Offsets are in ps and thousandths of a clk period after the request edge. Each
    # first command after the release writes the staged word to a word of its own, which it must leave unchanged.
    placed = [
        (-5000, 0, True, EXPECT_ERROR, False),
        (0, 0, True, EXPECT_ERROR, False),
        (0, 1000, False, EXPECT_ERROR, False),
        (0, 4000, True, EITHER_OUTCOME, True),
        (15000, 0, True, 0, True),
    ]
    for i, (offset, thousandths, write, flags, made) in enumerate(placed):
        address, other = 8 * spare + i, 8 * probe + i
        old, new, kept = rng.getrandbits(30), rng.getrandbits(30), rng.getrandbits(30)
        case.mem_write(PA0, other, kept)
        case.mem_write(PA0, address, old)
        if write:
            case.mem_start(PA0, address, True, new, flags)
        else:
            case.mem_start(CORE_STATUS, CW_COUNT, False, flags=flags)
        case.core_reset_placed(offset, thousandths, len(case.expected))
        release_core(case)
        case.mem_write(PA0, other, new if write else old, EXPECT_ERROR)
        case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
        case.mem_read(PA0, address, new if made else old)
        case.mem_read(PA0, other, kept)
        case.model.write_mem(PA0, other, kept)
        case.model.write_mem(PA0, address, new if made else old)
    return [case]


def core_reset_configuration(taps, case=None):
    case = case if case is not None else Case("core_reset_configuration", taps)
    slot, context = 1, 24
    value = ctrl(1, 1, 1, slot, context)
    changed = ctrl(1, 0, 0, 3, 25)
    index = case.add_codeword(Channel(seed=262).codeword()[1])

    case.power_up()
    case.program_context(context, training_words(263, taps))
    case.configure(value)
    go = case.mark()
    case.set_mark(go)
    case.bus_wait(go)
    case.idle(8)
    case.send(index, slot)
    case.idle(64)

    # CTRL written during a capture that the core reset cuts, whose request is up when the reset comes
    case.wait_cycles(100)
    case.write(CTRL, changed)
    case.read(STATUS, 0, CFG_SYNC)
    case.core_reset(True, len(case.expected))
    case.model.reset_core()
    release_core(case)
    case.read(STATUS, CORE_RESET, CORE_RESET)
    case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
    case.status(CTRL_APPLIED, changed)
    case.read(CTRL, changed)

    # the core reset while the acknowledge of a CTRL write is up, and while it falls
    for offset, thousandths, word in ((0, 4000, value), (15000, 0, changed)):
        case.write_start(CTRL, word)
        case.core_reset_placed(offset, thousandths, len(case.expected))
        release_core(case)
        case.read(STATUS, CORE_RESET, CORE_RESET)
        case.poll_register(STATUS, CFG_SYNC, CFG_SYNC | CORE_RESET, 40)
        case.status(CTRL_APPLIED, word)
    case.counters(0)
    return [case]


# The testbench takes twelve runs at most, so some runs hold more than one scenario, with both resets between
# them. The options go to the first.
def joined(first, *more, **options):
    def make(taps):
        [case] = first(taps, **options)
        for second in more:
            case.restart()
            second(taps, case)
        return [case]
    return make


CASES = [workload, joined(reset_core, reset_edges, core_reset_commands, core_reset_phases, core_reset_configuration),
         joined(reset_apb, apb_reset_commands, apb_reset_phases, apb_reset_configuration), config,
         joined(framing, truncate_load), contexts, joined(same_copy, counter_wrap), joined(extremes, saturate),
         joined(st_race, refresh_cancel, fold_write_timing, next_start_write), joined(xcheck, load_race),
         joined(quiet, keep_defaults)]

# Release 1.0 differs only in st_race, whose fold writes the refresh overwrote.
RELEASE_CASES = {
    "1.0": [joined(st_race, refresh_cancel, release="1.0")],
    "1.1": CASES,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--release", choices=sorted(RELEASE_CASES), default=RELEASES[-1])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--taps", type=int)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    taps = args.taps if args.taps else package_taps()
    makers = RELEASE_CASES[args.release]
    out = args.out

    for make in makers:
        for case in make(taps):
            if args.names and case.name not in args.names:
                continue
            case.write_files(os.path.join(out, case.name), args.release)
            print("%-14s %2d codewords sent, %2d detected, %4d control commands, about %d bus cycles"
                  % (case.name, len(case.samples), len(case.expected), len(case.control), case.bus_cycles))


if __name__ == "__main__":
    main()
