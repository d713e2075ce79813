from aes import AES


# BLOCKS AS INTEGERS
# Bit 0 of a block in NIST SP 800-38D is the most significant bit of the integer.

R = 0xE1 << 120
MASK = (1 << 128) - 1


def to_int(block):
    return int.from_bytes(block, "big")


def to_bytes(value):
    return value.to_bytes(16, "big")


def multiply(x, y):
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ R if v & 1 else v >> 1
    return z


def power(h, n):
    result = 1 << 127
    square = h
    while n:
        if n & 1:
            result = multiply(result, square)
        square = multiply(square, square)
        n >>= 1
    return result


# GHASH AND GCTR

def pad(data):
    return data + bytes(-len(data) % 16)


def ghash(h, data, y=0):
    if len(data) % 16:
        raise ValueError("GHASH input must be whole blocks")
    for i in range(0, len(data), 16):
        y = multiply(y ^ to_int(data[i:i + 16]), h)
    return y


def join(g, g2, h, n):
    # GHASH of X1..Xk followed by Xk+1..Xk+n is g * H^n xor g2, where g2 is hashed from zero
    return multiply(g, power(h, n)) ^ g2


def increment(counter):
    return (counter & ~0xFFFFFFFF) | ((counter + 1) & 0xFFFFFFFF)


def gctr(cipher, counter, data):
    out = bytearray()
    for i in range(0, len(data), 16):
        keystream = cipher.encrypt(to_bytes(counter))
        out += bytes(a ^ b for a, b in zip(data[i:i + 16], keystream))
        counter = increment(counter)
    return bytes(out)


# AUTHENTICATED ENCRYPTION

def hash_key(cipher):
    return to_int(cipher.encrypt(bytes(16)))


def pre_counter(cipher, h, iv):
    if len(iv) == 12:
        return to_int(iv + b"\x00\x00\x00\x01")
    return ghash(h, pad(iv) + bytes(8) + (8 * len(iv)).to_bytes(8, "big"))


def tag_of(cipher, h, j0, aad, ciphertext):
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    s = ghash(h, pad(aad) + pad(ciphertext) + lengths)
    return gctr(cipher, j0, to_bytes(s))


def encrypt(key, iv, plaintext, aad=b""):
    cipher = AES(key)
    h = hash_key(cipher)
    j0 = pre_counter(cipher, h, iv)
    ciphertext = gctr(cipher, increment(j0), plaintext)
    return ciphertext, tag_of(cipher, h, j0, aad, ciphertext)


def decrypt(key, iv, ciphertext, tag, aad=b""):
    cipher = AES(key)
    h = hash_key(cipher)
    j0 = pre_counter(cipher, h, iv)
    plaintext = gctr(cipher, increment(j0), ciphertext)
    return plaintext, tag_of(cipher, h, j0, aad, ciphertext) == bytes(tag)
