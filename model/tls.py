import gcm


APPLICATION_DATA = 23
TAG_BYTES = 16
HEADER_BYTES = 5
MAX_LENGTH = 2 ** 14 + 256


def header(length, content_type=APPLICATION_DATA):
    return bytes([content_type, 3, 3, length >> 8, length & 0xFF])


def nonce(static_iv, record):
    padded = record.to_bytes(12, "big")
    return bytes(a ^ b for a, b in zip(static_iv, padded))


def seal(key, static_iv, record, content, inner_type=APPLICATION_DATA):
    inner = bytes(content) + bytes([inner_type])
    aad = header(len(inner) + TAG_BYTES)
    ciphertext, tag = gcm.encrypt(key, nonce(static_iv, record), inner, aad)
    return aad + ciphertext + tag


def open_record(key, static_iv, record, data):
    aad = data[:HEADER_BYTES]
    length = (aad[3] << 8) | aad[4]
    if len(data) != HEADER_BYTES + length:
        raise ValueError("record length does not match its header")
    ciphertext = data[HEADER_BYTES:-TAG_BYTES]
    tag = data[-TAG_BYTES:]
    return gcm.decrypt(key, nonce(static_iv, record), ciphertext, tag, aad)
