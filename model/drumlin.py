# ---------------------------------------------------------------------------
# drumlin.py
# Instruction-level model of the Drumlin-FPU
# ---------------------------------------------------------------------------

from fma import fma

LANES     = 4
THREADS   = 2
REGISTERS = 32

PRIMARY, SECONDARY = 0, 1

BOTH_PIPES, PRIMARY_ONLY, SECONDARY_ONLY, RESERVED_PIPES = 0, 1, 2, 3

FMA_FREE_MASK    = 0x00700000
MEMORY_FREE_MASK = 0x0FF07FFF

# ---------------------------------------------------------------------------
# Encoding
# ---------------------------------------------------------------------------

def encode_fma(target, a, b, c, form=0, pipes=BOTH_PIPES, neg_prod=0, neg_add=0, free=0):
    return ((form & 7) << 27 | (pipes & 3) << 25 | (neg_prod & 1) << 24 | (neg_add & 1) << 23
            | (free & FMA_FREE_MASK) | (target & 31) << 15 | (a & 31) << 10 | (b & 31) << 5
            | (c & 31))


def encode_load(target, kind, free=0):
    return 1 << 30 | (kind & 3) << 28 | (free & MEMORY_FREE_MASK) | (target & 31) << 15


def encode_store(source, kind, free=0):
    return 2 << 30 | (kind & 3) << 28 | (free & MEMORY_FREE_MASK) | (source & 31) << 15


def is_reserved(word):
    group = word >> 30 & 3
    if group == 3:
        return True
    return group == 0 and ((word >> 27 & 7) > 5 or (word >> 25 & 3) == RESERVED_PIPES)

# ---------------------------------------------------------------------------
# Forms
# ---------------------------------------------------------------------------

# Per form, for the primary and then the secondary lane of a pair: the pipe
# that supplies A, the pipe that supplies C, and the form's own product
# negation. B always comes from the lane's own pipe.
FORMS = {
    0: ((PRIMARY, PRIMARY, 0),   (SECONDARY, SECONDARY, 0)),
    1: ((SECONDARY, SECONDARY, 0), (PRIMARY, PRIMARY, 0)),
    2: ((PRIMARY, PRIMARY, 0),   (PRIMARY, SECONDARY, 0)),
    3: ((SECONDARY, PRIMARY, 0), (SECONDARY, SECONDARY, 0)),
    4: ((PRIMARY, PRIMARY, 1),   (SECONDARY, SECONDARY, 0)),
    5: ((SECONDARY, PRIMARY, 1), (SECONDARY, SECONDARY, 0)),
}

PIPES_WRITTEN = {
    BOTH_PIPES:     (PRIMARY, SECONDARY),
    PRIMARY_ONLY:   (PRIMARY,),
    SECONDARY_ONLY: (SECONDARY,),
}

# Doubleword of a load that each pipe of pair i receives, as its offset
# from doubleword 2i
LOAD_OFFSETS = {
    0: (0, 1),
    1: (1, 0),
    2: (0, None),
    3: (None, 0),
}

# Pipe whose register drives doublewords 2i and 2i+1 of a store
STORE_SOURCES = {
    0: (PRIMARY, SECONDARY),
    1: (SECONDARY, PRIMARY),
    2: (PRIMARY, None),
    3: (SECONDARY, None),
}

# ---------------------------------------------------------------------------
# Unit
# ---------------------------------------------------------------------------

class UndefinedRead(Exception):
    pass


class Outcome:
    def __init__(self, kind, store=None, flags=0):
        self.kind = kind
        self.store = store
        self.flags = flags


class Unit:
    """Architectural state of both threads, executed in each thread's
    program order. A register that was never written reads as undefined,
    which raises UndefinedRead."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.registers = [[[[None] * REGISTERS for _ in range(lanes)] for _ in range(2)]
                          for _ in range(THREADS)]
        self.modes = [0] * THREADS
        self.flags = [0] * THREADS
        self.completions = 0

    def write_mode_register(self, value):
        self.modes = [value & 3, value >> 2 & 3]

    def flags_register(self):
        return self.flags[0] | self.flags[1] << 8

    def read(self, thread, pipe, lane, register):
        value = self.registers[thread][pipe][lane][register]
        if value is None:
            raise UndefinedRead(f'thread {thread} pipe {pipe} lane {lane} register {register}')
        return value

    def execute(self, thread, word, load_data=0):
        group = word >> 30 & 3
        if is_reserved(word):
            return Outcome('reserved')
        if group == 0:
            return self.multiply_add(thread, word)
        kind = word >> 28 & 3
        register = word >> 15 & 31
        if group == 1:
            return self.load(thread, register, kind, load_data)
        return self.store(thread, register, kind)

    def multiply_add(self, thread, word):
        form = word >> 27 & 7
        pipes = word >> 25 & 3
        neg_prod = word >> 24 & 1
        neg_add = word >> 23 & 1
        target = word >> 15 & 31
        fields = (word >> 10 & 31, word >> 5 & 31, word & 31)
        mode = self.modes[thread]

        # Every lane reads A, B and C in both pipes whatever the form.
        results = []
        raised = 0
        for lane in range(self.lanes):
            a, b, c = ([self.read(thread, pipe, lane, register) for pipe in (PRIMARY, SECONDARY)]
                       for register in fields)
            pair = []
            for pipe in (PRIMARY, SECONDARY):
                a_pipe, c_pipe, form_negate = FORMS[form][pipe]
                pair.append(fma(a[a_pipe], b[pipe], c[c_pipe],
                                neg_prod ^ form_negate, neg_add, mode))
            results.append(pair)

        for lane, pair in enumerate(results):
            for pipe in PIPES_WRITTEN[pipes]:
                value, flags = pair[pipe]
                self.registers[thread][pipe][lane][target] = value
                raised |= flags
        self.flags[thread] |= raised
        self.completions += 1
        return Outcome('fma', flags=raised)

    def load(self, thread, target, kind, data):
        for lane in range(self.lanes):
            for pipe in (PRIMARY, SECONDARY):
                offset = LOAD_OFFSETS[kind][pipe]
                if offset is None:
                    continue
                doubleword = 2 * lane + offset
                self.registers[thread][pipe][lane][target] = data >> 64 * doubleword & (2 ** 64 - 1)
        return Outcome('load')

    def store(self, thread, source, kind):
        data = 0
        enables = 0
        for lane in range(self.lanes):
            values = [self.read(thread, pipe, lane, source) for pipe in (PRIMARY, SECONDARY)]
            for offset, pipe in enumerate(STORE_SOURCES[kind]):
                if pipe is None:
                    continue
                doubleword = 2 * lane + offset
                data |= values[pipe] << 64 * doubleword
                enables |= 0xFF << 8 * doubleword
        return Outcome('store', store=(enables, data))
