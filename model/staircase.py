import math

from field import FIELD

SIZE = 128
INFO_COLS = 111
BCH_FIRST = 239
ROW_MASK = (1 << SIZE) - 1
INFO_MASK = (1 << INFO_COLS) - 1


def parity_solver(field):
    # parity bits 239..254 that produce each single (S1, S3) bit
    pivots = {}
    for i in range(16):
        vector = field.pos_syn[BCH_FIRST + i] & 0xFFFF
        combo = 1 << i
        while vector:
            lead = vector.bit_length() - 1
            if lead not in pivots:
                pivots[lead] = (vector, combo)
                break
            vector ^= pivots[lead][0]
            combo ^= pivots[lead][1]
        else:
            raise ValueError("parity positions are not independent")
    unit = []
    for bit in range(16):
        vector, combo = pivots[bit]
        for lower in range(bit - 1, -1, -1):
            if vector >> lower & 1:
                vector ^= unit[lower][0]
                combo ^= unit[lower][1]
        unit.append((vector, combo))
    return [combo for vector, combo in unit]


class Encoder:
    def __init__(self, field=FIELD):
        self.field = field
        self.unit = parity_solver(field)
        self.previous = [0] * SIZE

    def column_syndromes(self, block):
        syn = [0] * SIZE
        pos_syn = self.field.pos_syn
        for row in range(SIZE):
            word = block[row]
            col = 0
            while word:
                if word & 1:
                    syn[col] ^= pos_syn[row]
                word >>= 1
                col += 1
        return syn

    def encode_row(self, column_syn, info):
        pos_syn = self.field.pos_syn
        syn = column_syn
        word = info & INFO_MASK
        col = 0
        w = word
        while w:
            if w & 1:
                syn ^= pos_syn[SIZE + col]
            w >>= 1
            col += 1
        parity = 0
        s16 = syn & 0xFFFF
        for bit in range(16):
            if s16 >> bit & 1:
                parity ^= self.unit[bit]
        word |= parity << INFO_COLS
        overall = (syn >> 16) ^ bin(parity).count("1")
        word |= (overall & 1) << (SIZE - 1)
        return word

    def encode_block(self, info_rows):
        column_syn = self.column_syndromes(self.previous)
        block = [self.encode_row(column_syn[j], info_rows[j]) for j in range(SIZE)]
        self.previous = block
        return block

    def restart(self):
        self.previous = [0] * SIZE


def component_word(previous, block, j):
    word = 0
    for q in range(SIZE):
        word |= (previous[q] >> j & 1) << q
    return word | (block[j] << SIZE)


def q_inverse(p):
    lo, hi = 0.0, 10.0
    for _ in range(100):
        mid = (lo + hi) / 2
        if 0.5 * math.erfc(mid / math.sqrt(2)) > p:
            lo = mid
        else:
            hi = mid
    return (lo + hi) / 2


# reliability classes by |LLR|
LLR_STEPS = (2.0, 4.5, 7.5)


class Channel:
    def __init__(self, ber, rng):
        self.ber = ber
        self.rng = rng
        if ber > 0:
            self.sigma = 1.0 / q_inverse(ber)
        else:
            self.sigma = 0.0

    def send_row(self, word):
        if self.sigma == 0.0:
            return word, (1 << (2 * SIZE)) - 1
        gauss = self.rng.gauss
        sigma = self.sigma
        scale = 2.0 / (sigma * sigma)
        t1, t2, t3 = LLR_STEPS
        data = 0
        rel = 0
        for col in range(SIZE):
            bit = word >> col & 1
            y = (1.0 - 2.0 * bit) + sigma * gauss(0.0, 1.0)
            if y < 0:
                data |= 1 << col
            llr = abs(y) * scale
            if llr < t1:
                r = 0
            elif llr < t2:
                r = 1
            elif llr < t3:
                r = 2
            else:
                r = 3
            rel |= r << (2 * col)
        return data, rel


def random_info(rng):
    return rng.getrandbits(INFO_COLS)
