FIELD_POLY = 0x11D
PARITY_POS = 255


def clmul(a, b, poly):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= poly
    return product


class Field:
    def __init__(self, poly=FIELD_POLY):
        self.poly = poly
        self.exp = []
        self.log = {}
        x = 1
        for q in range(255):
            self.exp.append(x)
            self.log.setdefault(x, q)
            x = clmul(x, 2, poly)

        # y^2 + y = k, one root per solvable k
        self.half_root = {}
        for y in range(256):
            self.half_root.setdefault(clmul(y, y, poly) ^ y, y)

        self.pos_syn = []
        for q in range(255):
            a = self.exp[q]
            a3 = self.exp[(3 * q) % 255]
            self.pos_syn.append(a | (a3 << 8) | (1 << 16))
        self.pos_syn.append(1 << 16)

    def mul(self, a, b):
        return clmul(a, b, self.poly)

    def cube(self, a):
        return clmul(clmul(a, a, self.poly), a, self.poly)

    def inv(self, a):
        # a^254 by square and multiply
        result = 1
        base = a
        n = 254
        while n:
            if n & 1:
                result = clmul(result, base, self.poly)
            base = clmul(base, base, self.poly)
            n >>= 1
        return result

    def syndrome(self, positions):
        syn = 0
        for q in positions:
            syn ^= self.pos_syn[q]
        return syn

    def syndrome_of_word(self, word):
        syn = 0
        q = 0
        while word:
            if word & 1:
                syn ^= self.pos_syn[q]
            word >>= 1
            q += 1
        return syn

    def bdd(self, syn):
        s1 = syn & 0xFF
        s3 = (syn >> 8) & 0xFF
        p = (syn >> 16) & 1
        if s1 == 0:
            if s3 != 0:
                return None
            return [PARITY_POS] if p else []
        s1_cubed = self.cube(s1)
        c = s3 ^ s1_cubed
        if c == 0:
            p1 = self.log[s1]
            return [p1] if p else [p1, PARITY_POS]
        if p:
            return None
        k = self.mul(c, self.inv(s1_cubed))
        y0 = self.half_root.get(k)
        if y0 is None:
            return None
        x1 = self.mul(s1, y0)
        x2 = x1 ^ s1
        if x1 == 0 or x2 == 0:
            return None
        return sorted([self.log[x1], self.log[x2]])

    def single_error(self, syn):
        s1 = syn & 0xFF
        s3 = (syn >> 8) & 0xFF
        p = (syn >> 16) & 1
        if not p:
            return None
        if s1 == 0:
            return PARITY_POS if s3 == 0 else None
        if s3 == self.cube(s1):
            return self.log[s1]
        return None

    def eed(self, syn, e0, e1):
        for mode in range(4):
            erased = []
            trial = syn
            if mode & 1:
                trial ^= self.pos_syn[e0]
                erased.append(e0)
            if mode & 2:
                trial ^= self.pos_syn[e1]
                erased.append(e1)
            if trial == 0:
                return sorted(erased)
            pos = self.single_error(trial)
            if pos is None or pos == e0 or pos == e1:
                continue
            return sorted(erased + [pos])
        return None


FIELD = Field()
