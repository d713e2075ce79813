# FIELD ARITHMETIC

def xtime(a):
    a <<= 1
    if a & 0x100:
        a ^= 0x11B
    return a


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def inverse(a):
    # a^254 is the multiplicative inverse, and 0 maps to 0 as FIPS 197 section 5.1.1 asks
    result = 1
    for _ in range(254):
        result = multiply(result, a)
    return result if a else 0


def affine(b):
    result = 0x63
    for i in range(8):
        bit = (b >> i) ^ (b >> ((i + 4) % 8)) ^ (b >> ((i + 5) % 8)) ^ (b >> ((i + 6) % 8)) ^ (b >> ((i + 7) % 8))
        result ^= (bit & 1) << i
    return result


SBOX = [affine(inverse(x)) for x in range(256)]
MUL2 = [multiply(x, 2) for x in range(256)]
MUL3 = [multiply(x, 3) for x in range(256)]


# KEY EXPANSION

def expand_key(key):
    nk = len(key) // 4
    if nk not in (4, 8):
        raise ValueError("AES key must be 16 or 32 bytes")
    rounds = nk + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(nk)]
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % nk == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = xtime(rcon)
        elif nk > 6 and i % nk == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - nk], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


# ROUND STEPS
# The state is a list of 16 bytes in input order, so byte 4c + r is row r of column c.

def sub_bytes(state):
    return [SBOX[b] for b in state]


def shift_rows(state):
    return [state[(i + 4 * (i % 4)) % 16] for i in range(16)]


def mix_columns(state):
    result = []
    for c in range(4):
        s0, s1, s2, s3 = state[4 * c:4 * c + 4]
        result += [
            MUL2[s0] ^ MUL3[s1] ^ s2 ^ s3,
            s0 ^ MUL2[s1] ^ MUL3[s2] ^ s3,
            s0 ^ s1 ^ MUL2[s2] ^ MUL3[s3],
            MUL3[s0] ^ s1 ^ s2 ^ MUL2[s3],
        ]
    return result


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


# CIPHER

class AES:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))
        self.rounds = len(self.round_keys) - 1

    def encrypt(self, block):
        if len(block) != 16:
            raise ValueError("AES block must be 16 bytes")
        state = add_round_key(list(block), self.round_keys[0])
        for r in range(1, self.rounds):
            state = add_round_key(mix_columns(shift_rows(sub_bytes(state))), self.round_keys[r])
        state = add_round_key(shift_rows(sub_bytes(state)), self.round_keys[self.rounds])
        return bytes(state)
