import argparse
import random
import sys

ANTENNAS = 16
USERS = 8
GROUPS = 4
QUADS = 8
BANKS = 8
WORDS = 256

IN_BITS = 18
OUT_BITS = 16
IN_ROW_BITS = 1152
OUT_ROW_BITS = 1024
WORD_BITS = 128
EXPONENT_MAX = 15


# FIELDS

def field(value, offset, width):
    return (value >> offset) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# INGEST AND WORD FORMATS

def unpack_in_row(in_data):
    components = []
    for value in range(USERS * GROUPS):
        real = signed(field(in_data, 36 * value, IN_BITS), IN_BITS)
        imaginary = signed(field(in_data, 36 * value + 18, IN_BITS), IN_BITS)
        components.append((real, imaginary))
    return components


def pack_in_row(components):
    in_data = 0
    for value, (real, imaginary) in enumerate(components):
        in_data |= unsigned(real, IN_BITS) << (36 * value)
        in_data |= unsigned(imaginary, IN_BITS) << (36 * value + 18)
    return in_data


def pack_word(groups):
    word = 0
    for group, (real, imaginary) in enumerate(groups):
        word |= unsigned(real, OUT_BITS) << (32 * group)
        word |= unsigned(imaginary, OUT_BITS) << (32 * group + 16)
    return word


def unpack_word(word):
    return [(signed(field(word, 32 * group, OUT_BITS), OUT_BITS),
             signed(field(word, 32 * group + 16, OUT_BITS), OUT_BITS))
            for group in range(GROUPS)]


def pack_lanes(lanes, width):
    packed = 0
    for lane, value in enumerate(lanes):
        packed |= unsigned(value, width) << (width * lane)
    return packed


def unpack_lanes(packed, width, count=BANKS):
    return [field(packed, width * lane, width) for lane in range(count)]


# NORMALISATION

def redundant_sign_bits(x):
    x = unsigned(x, IN_BITS)
    sign = x >> (IN_BITS - 1)
    count = 0
    for bit in range(IN_BITS - 2, -1, -1):
        if (x >> bit) & 1 != sign:
            break
        count += 1
    return count


def row_exponent(components):
    exponent = EXPONENT_MAX
    for real, imaginary in components:
        exponent = min(exponent, redundant_sign_bits(real), redundant_sign_bits(imaginary))
    return exponent


def scale(x, exponent):
    if exponent >= 2:
        return x << (exponent - 2)
    shift = 2 - exponent
    rounded = (x + (1 << (shift - 1))) >> shift
    return min(rounded, (1 << (OUT_BITS - 1)) - 1)


def normalise(in_data):
    components = unpack_in_row(in_data)
    exponent = row_exponent(components)
    words = []
    for user in range(USERS):
        groups = components[GROUPS * user:GROUPS * (user + 1)]
        words.append(pack_word([(scale(real, exponent), scale(imaginary, exponent))
                                for real, imaginary in groups]))
    return exponent, words


def normalise_packed(in_data):
    exponent, words = normalise(in_data)
    return exponent, pack_lanes(words, WORD_BITS)


# BANK MAPPING

def bank_of(antenna, user):
    return (antenna & 7) ^ user


def address_of(copy, antenna, quad):
    return (copy << 7) | ((antenna >> 3) << 6) | (quad << 3) | (antenna & 7)


def location(copy, antenna, quad, user):
    return bank_of(antenna, user), address_of(copy, antenna, quad)


def rotate(lanes, key):
    return [lanes[lane ^ key] for lane in range(BANKS)]


def row_read_addresses(copy, antenna, quad):
    return [address_of(copy, antenna, quad)] * BANKS


def column_read_addresses(copy, tile, user, quad):
    return [(copy << 7) | (tile << 6) | (quad << 3) | (bank ^ user) for bank in range(BANKS)]


# SLICE

class Slice:
    def __init__(self):
        self.banks = [[0] * WORDS for _ in range(BANKS)]
        self.exponents = [[[0] * ANTENNAS for _ in range(QUADS)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.current = [0] * QUADS
        self.valid = [False] * QUADS
        self.mask = [0] * QUADS
        self.incomplete = 0
        self.commit_count = 0
        self.unreported_commits = False
        self.row_since_strobe = False

    def bist_done(self):
        self.current = [0] * QUADS
        self.valid = [False] * QUADS
        self.mask = [0] * QUADS

    # WRITE PATH

    def write_row(self, antenna, quad, in_data):
        exponent, words = normalise(in_data)
        copy = 1 - self.current[quad]
        key = antenna & 7
        rotated = rotate(words, key)
        address = address_of(copy, antenna, quad)
        for bank in range(BANKS):
            self.banks[bank][address] = rotated[bank]
        self.exponents[copy][quad][antenna] = exponent
        self.mask[quad] |= 1 << antenna
        self.row_since_strobe = True

    # A strobe with no row since the previous one commits nothing and is not
    # counted, because the write path drops it.
    def strobe(self):
        if not self.row_since_strobe:
            return False
        self.row_since_strobe = False
        full = (1 << ANTENNAS) - 1
        for quad in range(QUADS):
            if self.mask[quad] == full:
                self.current[quad] = 1 - self.current[quad]
                self.valid[quad] = True
            elif self.mask[quad]:
                self.incomplete |= 1 << quad
            self.mask[quad] = 0
        self.commit_count = (self.commit_count + 1) & 0xFFFF
        self.unreported_commits = True
        return True

    def clear_incomplete(self, bits):
        self.incomplete &= ~bits & 0xFF

    # READ PATH

    def read(self, column, index, quad, user_mask):
        commit = self.unreported_commits
        self.unreported_commits = False
        data = [0] * BANKS
        exponents = [0] * BANKS
        if not self.valid[quad]:
            return pack_lanes(data, WORD_BITS), pack_lanes(exponents, 4), commit
        copy = self.current[quad]
        if column:
            tile = index >> 3
            user = index & 7
            if user_mask >> user & 1:
                addresses = column_read_addresses(copy, tile, user, quad)
                bank_data = [self.banks[bank][addresses[bank]] for bank in range(BANKS)]
                data = rotate(bank_data, user)
                exponents = [self.exponents[copy][quad][8 * tile + lane] for lane in range(BANKS)]
        else:
            antenna = index
            addresses = row_read_addresses(copy, antenna, quad)
            bank_data = [self.banks[bank][addresses[bank]] for bank in range(BANKS)]
            lanes = rotate(bank_data, antenna & 7)
            for user in range(USERS):
                if user_mask >> user & 1:
                    data[user] = lanes[user]
                    exponents[user] = self.exponents[copy][quad][antenna]
        return pack_lanes(data, WORD_BITS), pack_lanes(exponents, 4), commit

    # REGISTERS

    def slot_status(self):
        return self.incomplete

    def quad_state(self):
        valid = sum(1 << quad for quad in range(QUADS) if self.valid[quad])
        current = sum(self.current[quad] << quad for quad in range(QUADS))
        return valid | (current << 8)


# SELF-TEST

FAULTS = ("none", "bank", "rounding", "data")


def reference_exponent(components):
    exponent = EXPONENT_MAX
    while exponent > 0:
        low = -(1 << (IN_BITS - 1 - exponent))
        high = (1 << (IN_BITS - 1 - exponent)) - 1
        if all(low <= part <= high for pair in components for part in pair):
            break
        exponent -= 1
    return exponent


def random_row(generator, magnitude=None):
    if magnitude is None:
        magnitude = generator.randrange(0, IN_BITS)
    low = -(1 << magnitude)
    high = (1 << magnitude) - 1
    return [(generator.randint(low, high), generator.randint(low, high))
            for _ in range(USERS * GROUPS)]


def self_test(fault):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    global bank_of, scale
    saved = bank_of, scale
    if fault == "bank":
        bank_of = lambda antenna, user: user
    if fault == "rounding":
        scale = lambda x, exponent: x << (exponent - 2) if exponent >= 2 else x >> (2 - exponent)

    try:
        # TILE ROWS AND COLUMNS IN EIGHT BANKS
        for quad in range(QUADS):
            for copy in range(2):
                for antenna in range(ANTENNAS):
                    banks = {location(copy, antenna, quad, user)[0] for user in range(USERS)}
                    check(len(banks) == BANKS, "row %d of quad %d spans %d banks" % (antenna, quad, len(banks)))
                for tile in range(2):
                    for user in range(USERS):
                        banks = {location(copy, 8 * tile + lane, quad, user)[0] for lane in range(8)}
                        check(len(banks) == BANKS, "column %d.%d spans %d banks" % (tile, user, len(banks)))

        # MAPPING FILLS THE BANKS ONCE
        seen = set()
        for copy in range(2):
            for quad in range(QUADS):
                for antenna in range(ANTENNAS):
                    for user in range(USERS):
                        seen.add(location(copy, antenna, quad, user))
        check(len(seen) == BANKS * WORDS, "mapping covers %d of %d words" % (len(seen), BANKS * WORDS))

        # ROUND TRIP THROUGH BANKS AND READS
        generator = random.Random(7)
        model = Slice()
        rows = {}
        for quad in (0, 5):
            for antenna in range(ANTENNAS):
                components = random_row(generator)
                rows[antenna, quad] = components
                model.write_row(antenna, quad, pack_in_row(components))
        check(model.strobe(), "strobe after rows is dropped")
        check(model.quad_state() & 0xFF == 0b100001, "quads 0 and 5 not valid")
        for (antenna, quad), components in rows.items():
            exponent, words = normalise(pack_in_row(components))
            data, exponents, _ = model.read(False, antenna, quad, 0xFF)
            check(unpack_lanes(data, WORD_BITS) == words, "row read %d.%d" % (antenna, quad))
            check(unpack_lanes(exponents, 4) == [exponent] * 8, "row exponents %d.%d" % (antenna, quad))
        for quad in (0, 5):
            for tile in range(2):
                for user in range(USERS):
                    data, exponents, _ = model.read(True, 8 * tile + user, quad, 1 << user)
                    expected = [normalise(pack_in_row(rows[8 * tile + lane, quad]))[1][user] for lane in range(8)]
                    check(unpack_lanes(data, WORD_BITS) == expected, "column read %d.%d.%d" % (quad, tile, user))

        # NORMALISER EDGES
        zero = [(0, 0)] * 32
        check(normalise(pack_in_row(zero)) == (15, [0] * 8), "zero row")
        minus_one = [(-1, -1)] * 32
        exponent, words = normalise(pack_in_row(minus_one))
        check(exponent == 15 and unpack_word(words[0])[0] == (-8192, -8192), "row of -1")
        largest = [(131071, 131071)] + [(0, 0)] * 31
        exponent, words = normalise(pack_in_row(largest))
        check(exponent == 0 and unpack_word(words[0])[0] == (32767, 32767), "largest value saturates")
        smallest = [(-131072, 5)] + [(0, 0)] * 31
        exponent, words = normalise(pack_in_row(smallest))
        check(exponent == 0 and unpack_word(words[0])[0] == (-32768, 1), "-2^17")
        single = [(0, 0)] * 31 + [(0, 65535)]
        exponent, words = normalise(pack_in_row(single))
        check(exponent == 1 and unpack_word(words[7])[3] == (0, 32767), "single large value at E=1")
        half = [(2, -2)] + [(0, 100000)] + [(0, 0)] * 30
        exponent, words = normalise(pack_in_row(half))
        check(exponent == 0 and unpack_word(words[0])[0] == (1, 0), "round half up at E=0")
        for _ in range(2000):
            components = random_row(generator)
            exponent = row_exponent(components)
            check(exponent == reference_exponent(components), "exponent of a random row")
            for real, imaginary in components:
                for part in (real, imaginary):
                    stored = scale(part, exponent)
                    check(-32768 <= stored <= 32767, "stored value out of range")
                    if exponent >= 2:
                        check(stored == part * (1 << (exponent - 2)), "inexact value at E>=2")
                    else:
                        step = 1 << (2 - exponent)
                        error = part - stored * step
                        if stored == 32767:
                            check(error >= 0 and part >= 32767 * step, "saturation below the largest value")
                        else:
                            check(-step // 2 <= error < step // 2, "rounding error at E<2")

        # VERSIONING
        model = Slice()
        first = pack_in_row(random_row(generator, 12))
        second = pack_in_row(random_row(generator, 12))
        data, exponents, commit = model.read(False, 0, 3, 0xFF)
        check((data, exponents, commit) == (0, 0, False), "never-committed quad returns data")
        for antenna in range(ANTENNAS):
            if antenna != 15:
                model.write_row(antenna, 3, first)
        model.strobe()
        for antenna in range(ANTENNAS):
            if antenna != 7:
                model.write_row(antenna, 3, second)
        model.strobe()
        check(not model.valid[3], "two incomplete slots commit a mix")
        check(model.slot_status() == 1 << 3, "incomplete bit not set")
        check(not model.strobe(), "strobe without rows is counted")
        check(model.commit_count == 2, "commit count")
        for antenna in range(ANTENNAS):
            model.write_row(antenna, 3, first)
        model.write_row(4, 3, second)
        model.strobe()
        data, exponents, commit = model.read(False, 4, 3, 0b00000101)
        lanes = unpack_lanes(data, WORD_BITS)
        expected = normalise(second)[1]
        check(commit, "first read after a commit does not report it")
        check(lanes[0] == expected[0] and lanes[2] == expected[2], "repeated row does not replace")
        check(lanes[1] == 0 and unpack_lanes(exponents, 4)[1] == 0, "masked lane returns data")
        if fault == "data":
            model.banks[0][address_of(model.current[3], 0, 3)] ^= 1
        data, _, commit = model.read(True, 8, 3, 0xFE)
        check(data == 0 and not commit, "column read of a masked user")
        data, _, _ = model.read(True, 0, 3, 0x01)
        check(unpack_lanes(data, WORD_BITS)[0] == normalise(first)[1][0], "column read lane 0")
        model.write_row(0, 3, second)
        data, _, _ = model.read(True, 0, 3, 0x01)
        check(unpack_lanes(data, WORD_BITS)[0] == normalise(first)[1][0], "uncommitted row is visible")
    finally:
        bank_of, scale = saved

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--fault", choices=FAULTS, default="none")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do")
    failures = self_test(arguments.fault)
    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        print("SELF-TEST FAIL (%d checks)" % len(failures))
        return 1
    print("SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
