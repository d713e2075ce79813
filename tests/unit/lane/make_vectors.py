#!/usr/bin/env python3

import argparse
import random

# AES

SBOX = []


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gmul(a, b) == 1:
                inverse[a] = b
                break
    for a in range(256):
        x = inverse[a]
        y = x
        for _ in range(4):
            x = ((x << 1) | (x >> 7)) & 0xFF
            y ^= x
        SBOX.append(y ^ 0x63)


def _gmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ (0x1B if a & 0x80 else 0)) & 0xFF
        b >>= 1
    return product


def expand_key(key):
    words = [list(key[i:i + 4]) for i in range(0, len(key), 4)]
    nk = len(words)
    rounds = nk + 6
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % nk == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[t] for t in temp]
            temp[0] ^= rcon
            rcon = _gmul(rcon, 2)
        elif nk > 6 and i % nk == 4:
            temp = [SBOX[t] for t in temp]
        words.append([a ^ b for a, b in zip(words[i - nk], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


def aes_encrypt(round_keys, block):
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    rounds = len(round_keys) - 1
    for r in range(1, rounds + 1):
        state = [SBOX[s] for s in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if r != rounds:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                for row in range(4):
                    mixed.append(_gmul(a[row], 2) ^ _gmul(a[(row + 1) % 4], 3) ^ a[(row + 2) % 4] ^ a[(row + 3) % 4])
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[r])]
    return bytes(state)


# GHASH

def gf_multiply(x, y):
    reduction = 0xE1 << 120
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ reduction if v & 1 else v >> 1
    return z


def ghash(h, aad, cipher):
    def blocks(data):
        padded = data + bytes((-len(data)) % 16)
        return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]
    y = 0
    for block in blocks(aad) + blocks(cipher):
        y = gf_multiply(y ^ block, h)
    length_block = ((8 * len(aad)) << 64) | (8 * len(cipher))
    return gf_multiply(y ^ length_block, h)


def gcm_encrypt(key, nonce, aad, plain):
    round_keys = expand_key(key)
    h = int.from_bytes(aes_encrypt(round_keys, bytes(16)), "big")
    stream = b""
    counter = 2
    while len(stream) < len(plain):
        stream += aes_encrypt(round_keys, nonce + counter.to_bytes(4, "big"))
        counter += 1
    cipher = bytes(a ^ b for a, b in zip(plain, stream))
    mask = int.from_bytes(aes_encrypt(round_keys, nonce + (1).to_bytes(4, "big")), "big")
    tag = (ghash(h, aad, cipher) ^ mask).to_bytes(16, "big")
    return cipher, tag, h


# The GCM test cases 3 and 4 of "The Galois/Counter Mode of Operation (GCM)" (McGrew and Viega).
def self_check():
    key = bytes.fromhex("feffe9928665731c6d6a8f9467308308")
    iv = bytes.fromhex("cafebabefacedbaddecaf888")
    plain = bytes.fromhex(
        "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
        "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
    cipher, tag, h = gcm_encrypt(key, iv, b"", plain)
    assert h == 0xB83B533708BF535D0AA6E52980D53B78
    assert cipher.hex() == (
        "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985")
    assert tag.hex() == "4d5c2af327cd64a62cf35abd2ba6fab4"
    aad = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")
    cipher, tag, _ = gcm_encrypt(key, iv, aad, plain[:60])
    assert tag.hex() == "5bc94fbc3221a5db94fae95ae7121a47"


# FLOWS

class Flow:
    def __init__(self, entry, rng, key256, records, min_length, max_length):
        self.entry = entry
        self.key = bytes(rng.getrandbits(8) for _ in range(32 if key256 else 16))
        self.key256 = key256
        self.iv = bytes(rng.getrandbits(8) for _ in range(12))
        self.hash = int.from_bytes(aes_encrypt(expand_key(self.key), bytes(16)), "big")
        self.seq0 = rng.getrandbits(32)
        self.record0 = rng.getrandbits(16) if rng.random() < 0.5 else 0
        self.stream = bytearray()
        self.plain = bytearray()
        self.records = []
        for index in range(records):
            number = self.record0 + index
            length_plain = rng.randint(min_length, max_length)
            plain = bytes(rng.getrandbits(8) for _ in range(length_plain))
            length = length_plain + 16
            header = bytes([23, 3, 3, length >> 8, length & 0xFF])
            nonce = bytes(a ^ b for a, b in zip(self.iv, number.to_bytes(12, "big")))
            cipher, tag, _ = gcm_encrypt(self.key, nonce, header, plain)
            bad = rng.random() < 0.15
            if bad:
                tag = bytes([tag[0] ^ 0x01]) + tag[1:]
            start = len(self.stream)
            self.records.append(dict(start=start, length=length, number=number, header=header, bad=bad))
            self.stream += header + cipher + tag
            self.plain += header + plain + tag


def segment_flow(flow, rng, min_segment, max_segment, reorder, scatter, repeat):
    """Cuts the flow's stream into segments and returns them in arrival order."""
    cuts = []
    position = 0
    while position < len(flow.stream):
        size = rng.randint(min_segment, max_segment)
        cuts.append((position, min(len(flow.stream), position + size)))
        position += size
    order = list(cuts)
    for record in flow.records:
        if rng.random() < scatter:
            first = record["start"] + 5
            stop = record["start"] + 5 + record["length"]
            places = [i for i, (a, b) in enumerate(order) if a >= first and b <= stop]
            moved = [order[i] for i in places]
            rng.shuffle(moved)
            for i, segment in zip(places, moved):
                order[i] = segment
    if reorder:
        i = 0
        while i + 1 < len(order):
            if rng.random() < reorder and _swappable(flow, order[i], order[i + 1]):
                order[i], order[i + 1] = order[i + 1], order[i]
                i += 2
            else:
                i += 1
    result = []
    for segment in order:
        result.append(segment)
        if repeat and rng.random() < repeat:
            start = rng.randint(segment[0], segment[1] - 1)
            end = rng.randint(start + 1, segment[1])
            result.append((start, end))
    return result


def _record_of(flow, position):
    for record in flow.records:
        if record["start"] <= position < record["start"] + 5 + record["length"]:
            return record
    return None


def _swappable(flow, first, second):
    # The later segment may arrive first only if it lies inside the record where the earlier one
    # starts, beyond that record's header.
    record = _record_of(flow, first[0])
    end = record["start"] + 5 + record["length"]
    return first[0] >= record["start"] + 5 and second[1] <= end


class Model:
    """Tracker and lane view of one flow: framing, dup bytes, fragments, notices and status words."""

    def __init__(self, flow, rng, stop_rate, rearm_rate):
        self.flow = flow
        self.rng = rng
        self.stop_rate = stop_rate
        self.rearm_rate = rearm_rate
        self.expected = 0
        self.offload = True
        self.offload_from = 0
        self.pending = None
        self.frags = []
        self.fragments_open = False

    def _joins(self, record, statuses):
        done = False
        merged = True
        while merged:
            merged = False
            for a in self.frags:
                for b in self.frags:
                    if (a is not b and a["record"] is record and b["record"] is record and not a["kept"]
                            and not b["kept"] and not b["open"] and a["stop"] == b["start"]):
                        a["stop"] = b["stop"]
                        a["open"] = b["open"]
                        self.frags.remove(b)
                        merged = True
                        break
                if merged:
                    break
        for frag in list(self.frags):
            if frag["record"] is record and frag["start"] == 0 and frag["stop"] == record["length"]:
                record["done"] = True
                statuses.append((self.flow.entry, record["number"], record["length"], 2 if record["bad"] else 1,
                                 (self.flow.seq0 + record["start"]) & 0xFFFFFFFF))
                # The lane frees the slot after its tag check, which the model takes as immediate.
                self.frags.remove(frag)
                done = True
        return done

    def _clear(self, kind, record, statuses):
        self.frags = [f for f in self.frags if f["kept"]]
        if kind == 3 and not record.get("done"):
            statuses.append((self.flow.entry, record["number"], record["length"], 3,
                             (self.flow.seq0 + record["start"]) & 0xFFFFFFFF))
            record["abandoned"] = True

    def segment(self, start, end):
        flow = self.flow
        size = end - start
        data = bytearray(flow.stream[start:end])
        plain_mask = [0] * size
        dup_mask = [0] * size
        behind_mask = [0] * size
        descriptors = []
        statuses = []
        in_order = start <= self.expected

        # Pass-through starts or ends at an in-order segment
        if self.offload and in_order and self.pending is None and self.rng.random() < self.stop_rate:
            current = _record_of(flow, min(self.expected, len(flow.stream) - 1))
            self.pending = (3, current)
            self.offload = False
        if not self.offload and self.pending is None and in_order and self.rng.random() < self.rearm_rate:
            for record in flow.records:
                if record["start"] >= self.expected and record["start"] < end:
                    self.pending = (2, record)
                    self.offload = True
                    self.offload_from = record["start"]
                    self.frags_open = False
                    break
        if self.pending is not None:
            kind, record = self.pending
            descriptors.append((0, kind, 0, record, 0))
            self._clear(kind, record, statuses)
            self.pending = None

        notify = self.offload and (self.fragments_open or start > self.expected)
        run = None
        new_range = False
        run_full = False
        seg_full = False
        seg_done = False
        last_record = None
        for index, position in enumerate(range(start, end)):
            if position < self.expected:
                dup_mask[index] = 1
                behind_mask[index] = 1
                continue
            if not self.offload or position < self.offload_from:
                continue
            record = _record_of(flow, position)
            o = position - record["start"] - 5
            if o < 0:
                run = None
                continue
            length = record["length"]
            if run is not record:
                descriptors.append((index, 1, o + 5, record, int(notify)))
                run = record
                new_range = True
                run_full = False
                last_record = record
                seg_done = False
            if run_full:
                continue
            if any(f["record"] is record and f["start"] <= o < f["stop"] for f in self.frags):
                dup_mask[index] = 1
                new_range = True
                continue
            target = None
            for frag in self.frags:
                if frag["record"] is record and frag["open"] and not frag["kept"] and frag["stop"] == o:
                    target = frag
            if target is None and len(self.frags) >= 4:
                run_full = True
                seg_full = True
                continue
            if new_range:
                for frag in self.frags:
                    if frag["record"] is record and frag["open"] and frag["stop"] < o:
                        frag["open"] = False
                new_range = False
            if target is None:
                target = dict(record=record, start=o, stop=o, open=True, kept=False)
                self.frags.append(target)
            target["stop"] = o + 1
            if o < length - 16:
                data[index] = flow.plain[position]
                plain_mask[index] = 1
            if target["stop"] == length or any(f["record"] is record and f["start"] == target["stop"]
                                               for f in self.frags):
                target["open"] = False
            if self._joins(record, statuses):
                seg_done = True

        # Notice and the tracker's expected sequence number
        note = None
        if (notify or seg_full) and last_record is not None:
            record = last_record
            if seg_done:
                contiguous = record["length"]
            else:
                contiguous = 0
                for _ in range(4):
                    for frag in self.frags:
                        if frag["record"] is record and frag["start"] == contiguous and frag["stop"] > contiguous:
                            contiguous = frag["stop"]
                            break
            beyond = not seg_done and any(f["record"] is record and not f["kept"] and f["start"] > contiguous
                                          for f in self.frags)
            note = (flow.entry, record["number"] & 3, contiguous + 5, int(beyond), int(seg_full), int(notify))
            if notify:
                self.expected = max(self.expected, record["start"] + 5 + contiguous)
                self.fragments_open = beyond
        if not notify and in_order:
            self.expected = max(self.expected, end)
        if seg_full:
            self.pending = (3, last_record)
            self.offload = False

        beats = []
        for index in range(0, size, 16):
            chunk = range(index, min(index + 16, size))
            beats.append(dict(
                sop=index == 0, eop=index + 16 >= size, bytes=len(chunk) % 16,
                seq=(flow.seq0 + start + index) & 0xFFFFFFFF,
                data_in=bytes(flow.stream[start + index:start + index + len(chunk)]),
                data_out=bytes(data[index:index + len(chunk)]),
                plain=sum(plain_mask[i] << (i - index) for i in chunk),
                dup=sum(dup_mask[i] << (i - index) for i in chunk),
                behind=sum(behind_mask[i] << (i - index) for i in chunk),
                desc=[(at - index,) + tuple(rest) for at, *rest in descriptors if index <= at < index + 16]))
        return beats, statuses, note


def write_vectors(flows, arrivals, rng, stop_rate, rearm_rate, stimulus_path, expected_path):
    models = {flow.entry: Model(flow, rng, stop_rate, rearm_rate) for flow in flows}
    with open(stimulus_path, "w") as stimulus, open(expected_path, "w") as expected:
        for flow in flows:
            key = flow.key if flow.key256 else flow.key + bytes(16)
            stimulus.write(f"K {flow.entry:02x} {key.hex()} {flow.hash:032x} {flow.iv.hex()}\n")
        for entry, start, end in arrivals:
            flow = models[entry].flow
            beats, statuses, note = models[entry].segment(start, end)
            for beat in beats:
                data_in = beat["data_in"] + bytes(16 - len(beat["data_in"]))
                data_out = beat["data_out"] + bytes(16 - len(beat["data_out"]))
                stimulus.write(f"B {entry:02x} {int(beat['sop'])} {int(beat['eop'])} {beat['bytes']:x} "
                               f"{beat['seq']:08x} {beat['behind']:04x} {len(beat['desc'])} {data_in.hex()}\n")
                for at, kind, position, record, notify in beat["desc"]:
                    stimulus.write(f"D {at:x} {kind} {position:04x} {record['length']:04x} {record['number']:016x} "
                                   f"{record['header'].hex()} {(flow.seq0 + record['start']) & 0xFFFFFFFF:08x} "
                                   f"{int(flow.key256)} {int(notify)}\n")
                expected.write(f"O {entry:02x} {int(beat['sop'])} {int(beat['eop'])} {beat['bytes']:x} "
                               f"{beat['seq']:08x} {beat['plain']:04x} {beat['dup']:04x} {data_out.hex()}\n")
            for status in statuses:
                entry_s, number, length, code, seq = status
                expected.write(f"S {entry_s:02x} {number:016x} {length:04x} {code:02x} {seq:08x}\n")
            if note is not None:
                entry_n, record, end_position, beyond, full, done = note
                expected.write(f"N {entry_n:02x} {record} {end_position:04x} {beyond} {full} {done}\n")


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected output for the lane unit bench.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flows", type=int, default=3)
    parser.add_argument("--records", type=int, default=3)
    parser.add_argument("--min-length", type=int, default=1)
    parser.add_argument("--max-length", type=int, default=200)
    parser.add_argument("--min-segment", type=int, default=1)
    parser.add_argument("--max-segment", type=int, default=120)
    parser.add_argument("--reorder", type=float, default=0.0)
    parser.add_argument("--scatter", type=float, default=0.0)
    parser.add_argument("--repeat", type=float, default=0.0)
    parser.add_argument("--key256", type=float, default=0.5)
    parser.add_argument("--stop", type=float, default=0.0)
    parser.add_argument("--rearm", type=float, default=0.0)
    parser.add_argument("--stimulus", default="stimulus.txt")
    parser.add_argument("--expected", default="expected.txt")
    args = parser.parse_args()

    _build_sbox()
    self_check()
    rng = random.Random(args.seed)
    flows = []
    queues = []
    for index in range(args.flows):
        entry = rng.randrange(64) if index else 0
        while any(flow.entry == entry for flow in flows):
            entry = rng.randrange(64)
        flow = Flow(entry, rng, rng.random() < args.key256, args.records, args.min_length, args.max_length)
        flows.append(flow)
        queues.append([(entry, s, e) for s, e in segment_flow(flow, rng, args.min_segment, args.max_segment, args.reorder, args.scatter,
                                                                 args.repeat)])
    arrivals = []
    while any(queues):
        queue = rng.choice([q for q in queues if q])
        arrivals.append(queue.pop(0))
    write_vectors(flows, arrivals, rng, args.stop, args.rearm, args.stimulus, args.expected)


if __name__ == "__main__":
    main()
