# ---------------------------------------------------------------------------
# brx_8b10b.py  8b/10b code tables of IEEE 802.3 clause 36
# ---------------------------------------------------------------------------

# Running disparity
MINUS = -1
PLUS  = 1

# ---------------------------------------------------------------------------
# Sub-block tables
# ---------------------------------------------------------------------------

# 5b/6b, EDCBA to abcdei: form for running disparity minus, then plus
SIX_BIT = (
    ("100111", "011000"),  # D.0
    ("011101", "100010"),  # D.1
    ("101101", "010010"),  # D.2
    ("110001", "110001"),  # D.3
    ("110101", "001010"),  # D.4
    ("101001", "101001"),  # D.5
    ("011001", "011001"),  # D.6
    ("111000", "000111"),  # D.7
    ("111001", "000110"),  # D.8
    ("100101", "100101"),  # D.9
    ("010101", "010101"),  # D.10
    ("110100", "110100"),  # D.11
    ("001101", "001101"),  # D.12
    ("101100", "101100"),  # D.13
    ("011100", "011100"),  # D.14
    ("010111", "101000"),  # D.15
    ("011011", "100100"),  # D.16
    ("100011", "100011"),  # D.17
    ("010011", "010011"),  # D.18
    ("110010", "110010"),  # D.19
    ("001011", "001011"),  # D.20
    ("101010", "101010"),  # D.21
    ("011010", "011010"),  # D.22
    ("111010", "000101"),  # D.23
    ("110011", "001100"),  # D.24
    ("100110", "100110"),  # D.25
    ("010110", "010110"),  # D.26
    ("110110", "001001"),  # D.27
    ("001110", "001110"),  # D.28
    ("101110", "010001"),  # D.29
    ("011110", "100001"),  # D.30
    ("101011", "010100"),  # D.31
)

SIX_BIT_K28 = ("001111", "110000")

# 3b/4b, HGF to fghj, chosen by the running disparity after the 6b sub-block
FOUR_BIT_DATA = (
    ("1011", "0100"),  # D.x.0
    ("1001", "1001"),  # D.x.1
    ("0101", "0101"),  # D.x.2
    ("1100", "0011"),  # D.x.3
    ("1101", "0010"),  # D.x.4
    ("1010", "1010"),  # D.x.5
    ("0110", "0110"),  # D.x.6
    ("1110", "0001"),  # D.x.P7
)

FOUR_BIT_DATA_A7 = ("0111", "1000")

FOUR_BIT_CONTROL = (
    ("1011", "0100"),  # K.x.0
    ("0110", "1001"),  # K.x.1
    ("1010", "0101"),  # K.x.2
    ("1100", "0011"),  # K.x.3
    ("1101", "0010"),  # K.x.4
    ("0101", "1010"),  # K.x.5
    ("1001", "0110"),  # K.x.6
    ("0111", "1000"),  # K.x.7
)

# D.x.A7 replaces D.x.P7 to avoid a run of five equal bits across the sub-blocks
A7_AFTER_MINUS = (17, 18, 20)
A7_AFTER_PLUS  = (11, 13, 14)

# ---------------------------------------------------------------------------
# Special code groups
# ---------------------------------------------------------------------------

K28_1 = 0x3C
K28_5 = 0xBC
K28_7 = 0xFC
K23_7 = 0xF7
K27_7 = 0xFB
K29_7 = 0xFD
K30_7 = 0xFE

CONTROL_VALUES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC,
                  K23_7, K27_7, K29_7, K30_7)

COMMA_MINUS = "0011111"
COMMA_PLUS  = "1100000"

D5_6  = 0xC5
D16_2 = 0x50
D6_4  = 0x86
D10_1 = 0x2A


def name(value, control):
    prefix = "K" if control else "D"
    return "%s%d.%d" % (prefix, value & 31, value >> 5)


# ---------------------------------------------------------------------------
# Disparity
# ---------------------------------------------------------------------------

def sub_block_disparity(bits, disparity):
    ones = bits.count("1")
    zeros = len(bits) - ones
    if ones > zeros or bits in ("000111", "0011"):
        return PLUS
    if zeros > ones or bits in ("111000", "1100"):
        return MINUS
    return disparity


def code_bits(code):
    # Bit a of abcdeifghj is bit 9, so the text reads in line order
    return format(code, "010b")


def next_disparity(code, disparity):
    bits = code_bits(code)
    middle = sub_block_disparity(bits[:6], disparity)
    return sub_block_disparity(bits[6:], middle)


def column(disparity):
    return 0 if disparity == MINUS else 1


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

def encode_with(value, control, disparity, six_bit, four_data, four_control):
    low = value & 31
    high = value >> 5
    if control:
        if value not in CONTROL_VALUES:
            raise ValueError("no control code group %s" % name(value, control))
        six = SIX_BIT_K28[column(disparity)] if low == 28 else six_bit[low][column(disparity)]
    else:
        six = six_bit[low][column(disparity)]
    middle = sub_block_disparity(six, disparity)
    if control:
        four = four_control[high][column(middle)]
    elif high == 7 and ((middle == MINUS and low in A7_AFTER_MINUS) or
                        (middle == PLUS and low in A7_AFTER_PLUS)):
        four = FOUR_BIT_DATA_A7[column(middle)]
    else:
        four = four_data[high][column(middle)]
    code = int(six + four, 2)
    return code, sub_block_disparity(four, middle)


def encode(value, control, disparity):
    return encode_with(value, control, disparity, SIX_BIT, FOUR_BIT_DATA, FOUR_BIT_CONTROL)


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

def all_characters():
    characters = [(value, False) for value in range(256)]
    characters += [(value, True) for value in CONTROL_VALUES]
    return characters


def build_decode_tables(six_bit=SIX_BIT, four_data=FOUR_BIT_DATA, four_control=FOUR_BIT_CONTROL):
    tables = ({}, {})
    for disparity in (MINUS, PLUS):
        for value, control in all_characters():
            code, _ = encode_with(value, control, disparity, six_bit, four_data, four_control)
            tables[column(disparity)].setdefault(code, []).append((value, control))
    return tables


DECODE = tuple({code: found[0] for code, found in table.items()}
               for table in build_decode_tables())


def decode(code, disparity):
    # The byte of an errored code group takes the other column's reading, or
    # 0x00 when the group is in neither column; the cases never depend on it.
    found = DECODE[column(disparity)].get(code)
    error = found is None
    if error:
        found = DECODE[column(-disparity)].get(code, (0x00, False))
    value, control = found
    return value, control, error, next_disparity(code, disparity)


def has_comma(code):
    return code_bits(code)[:7] in (COMMA_MINUS, COMMA_PLUS)


# ---------------------------------------------------------------------------
# Table checks
# ---------------------------------------------------------------------------

# Code groups as printed in clause 36, for running disparity minus and plus
KNOWN_CODE_GROUPS = (
    (0x00, False, "1001110100", "0110001011"),  # D0.0
    (0x50, False, "0110110101", "1001000101"),  # D16.2
    (0xC5, False, "1010010110", "1010010110"),  # D5.6
    (0xB5, False, "1010101010", "1010101010"),  # D21.5
    (0xF1, False, "1000110111", "1000110001"),  # D17.7
    (0xEB, False, "1101001110", "1101001000"),  # D11.7
    (0x86, False, "0110011101", "0110010010"),  # D6.4
    (0x2A, False, "0101011001", "0101011001"),  # D10.1
    (0xBC, True, "0011111010", "1100000101"),   # K28.5
    (0x3C, True, "0011111001", "1100000110"),   # K28.1
    (0xFC, True, "0011111000", "1100000111"),   # K28.7
    (0xF7, True, "1110101000", "0001010111"),   # K23.7
    (0xFB, True, "1101101000", "0010010111"),   # K27.7
    (0xFD, True, "1011101000", "0100010111"),   # K29.7
    (0xFE, True, "0111101000", "1000010111"),   # K30.7
)

COMMA_CHARACTERS = (K28_1, K28_5, K28_7)


def longest_run(bits):
    longest = 1
    run = 1
    for index in range(1, len(bits)):
        run = run + 1 if bits[index] == bits[index - 1] else 1
        longest = max(longest, run)
    return longest


def disparity_of(bits):
    return 2 * bits.count("1") - len(bits)


def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def check_sub_blocks(table, label, neutral_pairs, neutral_complement):
    problems = []
    for index, (minus, plus) in enumerate(table):
        if (minus, plus) in neutral_pairs:
            continue
        if disparity_of(minus) == 0:
            expected = complement(minus) if neutral_complement else minus
            if plus != expected:
                problems.append("%s %d: neutral forms do not match" % (label, index))
        elif disparity_of(minus) != 2 or plus != complement(minus):
            problems.append("%s %d: forms are not complements of disparity +2 and -2" % (label, index))
    return problems


def check_tables(six_bit=SIX_BIT, four_data=FOUR_BIT_DATA, four_control=FOUR_BIT_CONTROL):
    problems = []
    problems += check_sub_blocks(six_bit, "6b", {("111000", "000111")}, False)
    problems += check_sub_blocks(four_data, "4b", {("1100", "0011")}, False)
    problems += check_sub_blocks(four_control, "4b control", {("1100", "0011")}, True)

    # Unique decoding in each column
    tables = build_decode_tables(six_bit, four_data, four_control)
    for disparity in (MINUS, PLUS):
        for code, found in tables[column(disparity)].items():
            if len(found) > 1:
                problems.append("code group %s decodes %d ways" % (code_bits(code), len(found)))

    # Disparity, run length and commas of every code group
    encoded = {}
    for disparity in (MINUS, PLUS):
        for value, control in all_characters():
            code, after = encode_with(value, control, disparity, six_bit, four_data, four_control)
            bits = code_bits(code)
            encoded[(value, control, disparity)] = (bits, after)
            label = "%s with disparity %+d" % (name(value, control), disparity)
            if disparity_of(bits) not in (0, -2 * disparity):
                problems.append("%s has disparity %d" % (label, disparity_of(bits)))
            if longest_run(bits) > 5:
                problems.append("%s has a run of %d" % (label, longest_run(bits)))
            comma = bits[:7] in (COMMA_MINUS, COMMA_PLUS)
            if comma != (control and value in COMMA_CHARACTERS):
                problems.append("%s has a wrong comma" % label)

    # Known code groups
    for value, control, minus, plus in KNOWN_CODE_GROUPS:
        for disparity, expected in ((MINUS, minus), (PLUS, plus)):
            bits = encoded[(value, control, disparity)][0]
            if bits != expected:
                problems.append("%s with disparity %+d is %s, not %s" %
                                (name(value, control), disparity, bits, expected))

    # No comma and no run above five across two data code groups
    for disparity in (MINUS, PLUS):
        for first in range(256):
            first_bits, middle = encoded[(first, False, disparity)]
            tail = first_bits[3:]
            for second in range(256):
                second_bits = encoded[(second, False, middle)][0]
                joined = tail + second_bits[:6]
                if COMMA_MINUS in joined or COMMA_PLUS in joined or "111111" in joined or "000000" in joined:
                    problems.append("D%d.%d D%d.%d joined badly" %
                                    (first & 31, first >> 5, second & 31, second >> 5))
    return problems
