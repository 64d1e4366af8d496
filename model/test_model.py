#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sfe_model as m  # noqa: E402


# FILTER CASES

def case_program_and_row(name):
    if name == "zeros_l8":
        program = m.Program([m.Column(0, 1, m.OP_EQ, True, a=1)], [0b01], 0b0001, 8)
        return program, 0
    if name == "ones_l8":
        program = m.Program([m.Column(0, 1, m.OP_EQ, True, a=1)], [0b01], 0b0001, 8)
        return program, (1 << m.ROW_BITS) - 1
    if name == "pattern_l16":
        # record k: low byte k % 32, high byte 0x28 for even k and 0x40 for odd k
        columns = [
            m.Column(0, 8, m.OP_LT, False, a=0x10),
            m.Column(8, 8, m.OP_RANGE, True, a=0x20, b=0x30),
        ]
        program = m.Program(columns, [0b1001], 0b0001, 16)
        bits = 0
        for k in range(m.ROW_BITS // 16):
            record = (k % 32) | ((0x28 if k % 2 == 0 else 0x40) << 8)
            bits |= record << (16 * k)
        return program, bits
    if name == "no_terms_l64":
        program = m.Program([m.Column(0, 64, m.OP_GE, True, a=0)], [0b01], 0b0000, 64)
        return program, (1 << m.ROW_BITS) - 1
    raise ValueError("unknown filter case " + name)


def check_line(words):
    key = words[0]
    if key == "ecc_encode":
        got = m.ecc_encode(int(words[1], 16))
        return got == int(words[2], 16), hex(got)
    if key == "ecc_decode":
        data, status = m.ecc_decode(int(words[1], 16))
        return (data, status) == (int(words[2], 16), words[3]), "%08x %s" % (data, status)
    if key == "ca":
        p0, p1 = m.command_ca(words[1], int(words[2]), int(words[3]), int(words[4], 16), int(words[5], 16))
        want_p1 = None if words[7] == "-" else int(words[7], 16)
        return (p0, p1) == (int(words[6], 16), want_p1), "%s %s" % (hex(p0), p1 if p1 is None else hex(p1))
    if key == "filter":
        program, bits = case_program_and_row(words[1])
        if not program.valid():
            return False, "invalid program"
        _, length, records, passed = m.filter_row(program, bits)
        want = tuple(int(value) for value in words[2:5])
        return (records, passed, length) == want, "%d %d %d" % (records, passed, length)
    if key == "header":
        got = m.header_word(int(words[1], 16), int(words[2]), int(words[3], 16), int(words[4], 16))
        return got == int(words[5], 16), hex(got)
    raise ValueError("unknown check " + key)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/model_known.txt"
    checks = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            try:
                ok, got = check_line(line.split())
            except (ValueError, IndexError) as error:
                print("%s:%d: cannot read: %s" % (path, number, error))
                return 1
            checks += 1
            if not ok:
                print("%s:%d: MISMATCH %s, model gives %s" % (path, number, line, got))
                return 1

    # every single error is corrected and every double error detected
    data = 0x5FE0A5C3
    code = data | m.ecc_encode(data) << 32
    for first in range(40):
        fixed, status = m.ecc_decode(code ^ (1 << first))
        if (fixed, status) != (data, "corrected"):
            print("single error in bit %d not corrected" % first)
            return 1
        for second in range(first + 1, 40):
            _, status = m.ecc_decode(code ^ (1 << first) ^ (1 << second))
            if status != "uncorrectable":
                print("double error in bits %d and %d not detected" % (first, second))
                return 1
    checks += 1

    if checks < 20:
        print("only %d checks read from %s" % (checks, path))
        return 1
    print("model self-test passed: %d checks" % checks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
