import itertools

def gf8_mul(a, b, poly=0x11B):
    r = 0
    while b:
        if b & 1: r ^= a
        a <<= 1
        if a & 0x100: a ^= poly
        b >>= 1
    return r

def gf8_inv(a):
    if a == 0: return 0
    for c in range(1, 256):
        if gf8_mul(a, c) == 1: return c

def affine(b):
    r = 0
    for i in range(8):
        bit = ((b >> i) ^ (b >> ((i+4)%8)) ^ (b >> ((i+5)%8)) ^ (b >> ((i+6)%8)) ^ (b >> ((i+7)%8)) ^ (0x63 >> i)) & 1
        r |= bit << i
    return r

SBOX = [affine(gf8_inv(x)) for x in range(256)]
assert SBOX[0] == 0x63 and SBOX[1] == 0x7c and SBOX[0x53] == 0xed

def gf4_mul(a, b, poly):
    r = 0
    for i in range(4):
        if (b >> i) & 1: r ^= a << i
    for i in range(7, 3, -1):
        if (r >> i) & 1: r ^= poly << (i - 4)
    return r

def tower_mul(a, b, poly, lam):
    ah, al = a >> 4, a & 15
    bh, bl = b >> 4, b & 15
    hh = gf4_mul(ah, bh, poly)
    # (ah y + al)(bh y + bl) with y^2 = y + lam
    h = hh ^ gf4_mul(ah, bl, poly) ^ gf4_mul(al, bh, poly)
    l = gf4_mul(hh, lam, poly) ^ gf4_mul(al, bl, poly)
    return (h << 4) | l

def tower_pow(a, e, poly, lam):
    r = 1
    for _ in range(e): r = tower_mul(r, a, poly, lam)
    return r

def mat_apply(cols, x):
    r = 0
    for i in range(8):
        if (x >> i) & 1: r ^= cols[i]
    return r

def mat_inv(cols):
    # invert by building the map table
    table = {mat_apply(cols, x): x for x in range(256)}
    assert len(table) == 256
    return [table[1 << i] for i in range(8)]

def rows(cols):
    return [sum(((cols[j] >> i) & 1) << j for j in range(8)) for i in range(8)]

results = []
for poly in (0x13, 0x19, 0x1F):
    for lam in range(1, 16):
        # y^2 + y + lam irreducible over GF(16): no root
        if any(gf4_mul(t, t, poly) ^ t ^ lam == 0 for t in range(16)): continue
        for beta in range(2, 256):
            # beta root of x^8 + x^4 + x^3 + x + 1 in the tower field
            p = [tower_pow(beta, e, poly, lam) for e in range(9)]
            if p[8] ^ p[4] ^ p[3] ^ p[1] ^ p[0]: continue
            cols = p[:8]  # column i = image of x^i
            try:
                inv = mat_inv(cols)
            except AssertionError:
                continue
            aff = [affine(1 << i) ^ 0x63 for i in range(8)]
            out = [mat_apply(aff, inv[i]) for i in range(8)]  # A * M^-1
            ones = sum(bin(c).count('1') for c in cols) + sum(bin(c).count('1') for c in out)
            results.append((ones, poly, lam, beta, cols, out))

results.sort()
for r in results[:10]:
    print(r[0], hex(r[1]), hex(r[2]), hex(r[3]))
ones, poly, lam, beta, cols, out = results[0]

def gf4_inv(a, poly):
    return 0 if a == 0 else [c for c in range(16) if gf4_mul(a, c, poly) == 1][0]

def sbox_tower(x):
    a = mat_apply(cols, x)
    ah, al = a >> 4, a & 15
    d = gf4_mul(gf4_mul(ah, ah, poly), lam, poly) ^ gf4_mul(ah, al, poly) ^ gf4_mul(al, al, poly)
    di = gf4_inv(d, poly)
    ih = gf4_mul(ah, di, poly)
    il = gf4_mul(ah ^ al, di, poly)
    return mat_apply(out, (ih << 4) | il) ^ 0x63

assert all(sbox_tower(x) == SBOX[x] for x in range(256))
print("chosen poly", hex(poly), "lambda", hex(lam), "beta", hex(beta))
print("to tower rows (bit i of output, bits of x):")
for i, r in enumerate(rows(cols)): print(i, format(r, '08b'))
print("from tower rows:")
for i, r in enumerate(rows(out)): print(i, format(r, '08b'))
print("inv4", [gf4_inv(a, poly) for a in range(16)])
