import random

FRAME_BITS = 96
PREAMBLE = 64
PHY_PREAMBLE_MIN = 32
CYCLES_PER_BIT = 16


def command_word(read, phy, register, data=0):
    return (read << 26) | (phy << 21) | (register << 16) | (data & 0xFFFF)


def fields(word):
    return (word >> 26) & 1, (word >> 21) & 31, (word >> 16) & 31, word & 0xFFFF


def register_reset(register):
    return (0x1D0F * (register + 1) ^ 0x5A5A) & 0xFFFF


def master_bits(word):
    # line level the master drives in each bit, None where it releases the pin
    read, phy, register, data = fields(word)
    bits = [None] + [1] * (PREAMBLE - 1) + [0, 1] + ([1, 0] if read else [0, 1])
    bits += [(phy >> (4 - k)) & 1 for k in range(5)]
    bits += [(register >> (4 - k)) & 1 for k in range(5)]
    if read:
        bits += [None] * 18
    else:
        bits += [1, 0] + [(data >> (15 - k)) & 1 for k in range(16)]
    assert len(bits) == FRAME_BITS
    return bits


class Phy:
    """Clause 22 PHY that sees one line level per MDC rising edge."""

    def __init__(self, address):
        self.address = address
        self.registers = [register_reset(r) for r in range(32)]
        self.ones = 0
        self.frame = None
        self.preamble = 0
        self.reports = []

    def drive(self):
        # level the PHY drives for the coming bit, None when released
        if self.frame is None or len(self.frame) < 15:
            return None
        start, op, phy, register = self.decode_header()
        if op != 0b10 or phy != self.address:
            return None
        position = len(self.frame)
        if position == 15:
            return 0
        return (self.registers[register] >> (31 - position)) & 1

    def decode_header(self):
        value = 0
        for bit in self.frame[:14]:
            value = (value << 1) | bit
        return value >> 12, (value >> 10) & 3, (value >> 5) & 31, value & 31

    def sample(self, level):
        if self.frame is None:
            if level:
                self.ones += 1
            elif self.ones >= PHY_PREAMBLE_MIN:
                self.preamble = self.ones
                self.ones = 0
                self.frame = [0]
            else:
                self.ones = 0
            return
        self.frame.append(level)
        if len(self.frame) < 32:
            return
        bits = 0
        for bit in self.frame:
            bits = (bits << 1) | bit
        start, op, phy, register = self.decode_header()
        if op == 0b01 and phy == self.address:
            self.registers[register] = bits & 0xFFFF
        self.reports.append((self.preamble, bits))
        self.frame = None


def line_level(master, phy_level):
    if master is not None:
        return master
    return 1 if phy_level is None else phy_level


def run_frame(phy, word, last_bit=FRAME_BITS - 1, fights=None):
    """Bits 0 to last_bit of one frame as sampled by the PHY; returns the line levels.

    Where both sides drive, the master's level is taken and the bit is
    counted in fights if a list is given, or an error is raised.
    """
    levels = []
    for number, master in enumerate(master_bits(word)[:last_bit + 1]):
        phy_level = phy.drive()
        if master is not None and phy_level is not None:
            if fights is None:
                raise ValueError("master and PHY drive the same bit")
            fights.append(number)
        level = line_level(master, phy_level)
        phy.sample(level)
        levels.append(level)
    return levels


def status_after(levels, word):
    data = 0
    for bit in levels[80:96]:
        data = (data << 1) | bit
    read = fields(word)[0]
    return data, levels[79] if read else None


def cut_allowed(phy, word, last_bit):
    # a read that the PHY would answer after the cut drives over the next
    # preamble, which the port's section does not cover
    trial = Phy(phy.address)
    trial.registers = list(phy.registers)
    trial.ones, trial.preamble = phy.ones, phy.preamble
    trial.frame = None if phy.frame is None else list(phy.frame)
    run_frame(trial, word, last_bit)
    for _ in range(FRAME_BITS):
        if trial.drive() is not None:
            return False
        trial.sample(1)
        if trial.frame is None and trial.ones:
            return True
    return True


def commands(seed, address, count=40, cuts=6):
    """Random command list with expected PHY frames and status words."""
    generator = random.Random(seed)
    phy = Phy(address)
    words = [command_word(0, address, 3, 0x0000), command_word(1, address, 3),
             command_word(0, address, 3, 0xFFFF), command_word(1, address, 3),
             command_word(0, address, 17, 0x8001), command_word(1, address, 17),
             command_word(1, address, 0), command_word(1, address, 31),
             command_word(1, address ^ 1, 2), command_word(0, address ^ 16, 2, 0x1234),
             command_word(1, address, 2)]
    while len(words) < count:
        read = generator.randrange(2)
        target = address if generator.random() < 0.8 else generator.randrange(32)
        words.append(command_word(read, target, generator.randrange(32), generator.randrange(65536)))
    cut_slots = set(generator.sample(range(12, count - 1), cuts))

    rows = []
    for number, word in enumerate(words):
        gap = generator.choice([0, 1, 2, 3, 17, 40]) if number else 5
        cut = None
        if number in cut_slots:
            for _ in range(50):
                last_bit = generator.choice([5, 40, 63, 64, 65, 66, 67, 70, 77, 79, 86, 94,
                                             generator.randrange(95)])
                if cut_allowed(phy, word, last_bit):
                    cut = last_bit
                    break
        if cut is None:
            levels = run_frame(phy, word)
            data, no_answer = status_after(levels, word)
            rows.append(dict(word=word, gap=gap, cut=-1, wait=0, hold=0, data=data,
                             no_answer=-1 if no_answer is None else no_answer))
        else:
            run_frame(phy, word, cut)
            rows.append(dict(word=word, gap=gap, cut=cut, wait=generator.randrange(14),
                             hold=generator.choice([1, 2, 5]), data=-1, no_answer=-1))
    return rows, phy.reports, phy
