MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

ROW_WORDS = 256
WORD_BITS = 128
ROW_BITS = ROW_WORDS * WORD_BITS
COLUMNS = 16
TERMS = 4

# CHECK MATRIX
ECC_COLUMN = [
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x43, 0x45, 0x46, 0x49,
    0x4A, 0x4C, 0x51, 0x52, 0x54, 0x58, 0x61, 0x62,
]

# COLUMN OPERATIONS
OP_EQ = 0
OP_NE = 1
OP_LT = 2
OP_GE = 3
OP_RANGE = 4
OP_NOT_RANGE = 5

# TERM LITERALS
LIT_IGNORE = 0
LIT_TRUE = 1
LIT_COMPLEMENT = 2


# ECC

def code_column(bit):
    """Syndrome column of code word bit 0..39 (data 0..31, check 32..39)."""
    if bit < 32:
        return ECC_COLUMN[bit]
    return 1 << (bit - 32)


def ecc_encode(data):
    check = 0
    for j in range(32):
        if (data >> j) & 1:
            check ^= ECC_COLUMN[j]
    return check


def ecc_syndrome(code):
    syndrome = 0
    for bit in range(40):
        if (code >> bit) & 1:
            syndrome ^= code_column(bit)
    return syndrome


def ecc_decode(code):
    """Return (data, status) for a 40-bit code word.

    status is 'clean', 'corrected' or 'uncorrectable'. Uncorrectable data
    passes as read.
    """
    syndrome = ecc_syndrome(code)
    if syndrome == 0:
        return code & MASK32, "clean"
    for bit in range(40):
        if code_column(bit) == syndrome:
            return (code ^ (1 << bit)) & MASK32, "corrected"
    return code & MASK32, "uncorrectable"


# DRAM CONTENT

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def content(sub, bg, ba, row, column):
    """Data of one 32-bit column (one beat) of a subchannel row."""
    key = (sub & 1) << 31
    key |= (bg & 7) << 28
    key |= (ba & 3) << 26
    key |= (row & 0xFFFF) << 10
    key |= column & 0x3FF
    return mix32(key ^ 0x5FE0A5C3)


def code_word(sub, bg, ba, row, column, errors=None):
    """40-bit beat as the PHY returns it, with any injected error mask."""
    data = content(sub, bg, ba, row, column)
    code = data | (ecc_encode(data) << 32)
    if errors:
        code ^= errors.get((sub, bg, ba, row, column), 0)
    return code


def row_word(sub, bg, ba, row, word, errors=None):
    """Corrected 128-bit row word and the ECC events of its four beats."""
    value = 0
    corrected = 0
    uncorrectable = 0
    for beat in range(4):
        column = 4 * word + beat
        data, status = ecc_decode(code_word(sub, bg, ba, row, column, errors))
        value |= data << (32 * beat)
        if status == "corrected":
            corrected += 1
        elif status == "uncorrectable":
            uncorrectable += 1
    return value, corrected, uncorrectable


def row_bits(sub, bg, ba, row, errors=None):
    bits = 0
    for word in range(ROW_WORDS):
        value, _, _ = row_word(sub, bg, ba, row, word, errors)
        bits |= value << (WORD_BITS * word)
    return bits


# PREDICATE PROGRAM

class Column:
    def __init__(self, offset, width, op, projected=False, a=0, b=0):
        self.offset = offset
        self.width = width
        self.op = op
        self.projected = projected
        self.a = a & MASK64
        self.b = b & MASK64


class Program:
    def __init__(self, columns, terms, enables, length):
        self.columns = list(columns)
        self.terms = list(terms) + [0] * (TERMS - len(terms))
        self.enables = enables
        self.length = length

    @property
    def count(self):
        return len(self.columns)

    def valid(self):
        if self.length % 8 or not 8 <= self.length <= 4096:
            return False
        if not 1 <= self.count <= COLUMNS:
            return False
        previous_end = 0
        for column in self.columns:
            if not 1 <= column.width <= 64:
                return False
            end = column.offset + column.width
            if end > self.length or end <= previous_end:
                return False
            previous_end = end
        return True

    def cfg_words(self):
        """(cfg_addr, data) pairs that load the program."""
        words = []
        for c, column in enumerate(self.columns):
            control = column.offset & 0xFFF
            control |= ((column.width - 1) & 0x3F) << 12
            control |= (column.op & 7) << 18
            control |= int(column.projected) << 21
            words.append((8 * c, control))
            words.append((8 * c + 1, column.a & MASK32))
            words.append((8 * c + 2, column.a >> 32))
            words.append((8 * c + 3, column.b & MASK32))
            words.append((8 * c + 4, column.b >> 32))
        for t in range(TERMS):
            words.append((0x080 + t, self.terms[t] & MASK32))
        control = self.enables & 0xF
        control |= (self.count & 0x1F) << 4
        control |= ((self.length - 1) & 0xFFF) << 9
        words.append((0x090, control))
        return words


def term_literal(term, column):
    return (term >> (2 * column)) & 3


def compare(op, field, a, b):
    if op == OP_EQ:
        return field == a
    if op == OP_NE:
        return field != a
    if op == OP_LT:
        return field < a
    if op == OP_GE:
        return field >= a
    if op == OP_RANGE:
        return a <= field <= b
    if op == OP_NOT_RANGE:
        return not a <= field <= b
    return False


def field_value(bits, start, width):
    return (bits >> start) & ((1 << width) - 1)


def filter_row(program, bits):
    """Return (payload, payload_bits, records, passed) for one row."""
    records = ROW_BITS // program.length
    payload = 0
    length = 0
    passed = 0
    for k in range(records):
        base = k * program.length
        fields = []
        results = []
        for column in program.columns:
            value = field_value(bits, base + column.offset, column.width)
            fields.append(value)
            results.append(compare(column.op, value, column.a, column.b))
        record_pass = False
        for t in range(TERMS):
            if not (program.enables >> t) & 1:
                continue
            term = True
            for c in range(program.count):
                literal = term_literal(program.terms[t], c)
                if literal == LIT_TRUE and not results[c]:
                    term = False
                if literal == LIT_COMPLEMENT and results[c]:
                    term = False
            if term:
                record_pass = True
        payload |= int(record_pass) << length
        length += 1
        if record_pass:
            passed += 1
            for c, column in enumerate(program.columns):
                if column.projected:
                    payload |= fields[c] << length
                    length += column.width
    return payload, length, records, passed


def fields_ending_per_word(program):
    """Largest number of field instances that end in one row word."""
    records = ROW_BITS // program.length
    counts = [0] * ROW_WORDS
    for k in range(records):
        base = k * program.length
        for column in program.columns:
            end = base + column.offset + column.width - 1
            counts[end // WORD_BITS] += 1
    return max(counts)


# RESULT PACKETS

def header_word(desc_id, sub, bank, row, aborted=False, buffer=0, partition=0):
    word = buffer & 1
    word |= int(aborted) << 1
    word |= (partition & 3) << 2
    word |= (desc_id & 0xFF) << 4
    word |= (sub & 1) << 12
    word |= (bank & 0x1F) << 13
    word |= (row & 0xFFFF) << 18
    return word


def trailer_word(records, passed, payload_bits):
    return (records & 0xFFFF) | ((passed & 0xFFFF) << 16) | ((payload_bits & 0xFFFFFF) << 32)


def packet(program, desc_id, sub, bg, ba, row, errors=None):
    """Words of the packet of one row, buffer and partition bits at 0."""
    bits = row_bits(sub, bg, ba, row, errors)
    payload, length, records, passed = filter_row(program, bits)
    words = [header_word(desc_id, sub, (bg << 2) | ba, row)]
    for index in range((length + WORD_BITS - 1) // WORD_BITS):
        words.append((payload >> (WORD_BITS * index)) & ((1 << WORD_BITS) - 1))
    words.append(trailer_word(records, passed, length))
    return words


# DESCRIPTORS

def descriptor_rows(banks, first_row, count, sub_mask):
    """(sub, bg, ba, row) of every row that a descriptor reads."""
    rows = []
    for sub in range(2):
        if not (sub_mask >> sub) & 1:
            continue
        for bank in banks:
            for index in range(count):
                rows.append((sub, bank >> 2, bank & 3, (first_row + index) & 0xFFFF))
    return rows


def descriptor_registers(banks, first_row, count, sub_mask, desc_id):
    """DESC_BANKS, DESC_ROW and DESC_COUNT values."""
    value = 0
    for index, bank in enumerate(banks):
        value |= (bank & 0x1F) << (5 * index)
    value |= ((len(banks) - 1) & 3) << 20
    value |= (sub_mask & 3) << 24
    return value, first_row & 0xFFFF, (count & 0xFFFF) | ((desc_id & 0xFF) << 16)


# DFI COMMANDS

def command_ca(name, bg=0, ba=0, row=0, column=0):
    """Phase 0 and phase 1 CA of a command; None for a deselected phase."""
    if name == "ACT":
        p0 = (row & 0xF) << 2 | (ba & 3) << 6 | (bg & 7) << 8
        return p0, (row >> 4) & 0xFFF
    if name in ("RD", "WR"):
        p0 = 0b11101 if name == "RD" else 0b01101
        p0 |= 1 << 5 | (ba & 3) << 6 | (bg & 7) << 8
        p1 = ((column >> 2) & 0x1FF) | 1 << 9 | 1 << 10
        return p0, p1
    if name == "PREpb":
        return 0b11011 | (ba & 3) << 6 | (bg & 7) << 8, None
    if name == "PREab":
        return 0b01011, None
    if name == "REFab":
        return 0b10011, None
    raise ValueError(name)
