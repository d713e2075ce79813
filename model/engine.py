from aes import AES
import gcm
import tls


# SEQUENCE NUMBERS

MODULUS = 1 << 32


def seq_add(seq, count):
    return (seq + count) % MODULUS


def seq_diff(a, b):
    return (a - b + (1 << 31)) % MODULUS - (1 << 31)


# STATES, CODES, REASONS, OPERATIONS

IDLE, ARMED, OFFLOAD, SEARCH, CANDIDATE, CONFIRMED = range(6)
STATE_NAMES = ["IDLE", "ARMED", "OFFLOAD", "SEARCH", "CANDIDATE", "CONFIRMED"]

DECRYPTED, TAG_WRONG, ABANDONED = 1, 2, 3
GAP, TABLE_FULL, IMPLAUSIBLE = 1, 2, 3
SET_KEY, ARM, PASS, CONFIRM, READ = 1, 2, 3, 4, 5

FRAGMENTS = 4
QUEUE_DEPTH = 8
DEFERRED_MAX = 0xFFFF
TAG_FAILURES_MAX = 0xFFFF


# REGISTERS

ID = 0x000
STATUS = 0x004
STATUS_CLEAR = 0x008
RESYNC_DEFERRED = 0x00C
CORE_RESET = 0x010
TAG_FAILURES = 0x014
KEY = 0x020
HASH = 0x040
IV = 0x050
ARG_SEQ = 0x060
ARG_RECORD_LO = 0x064
ARG_RECORD_HI = 0x068
COMMAND = 0x070
CTX = 0x080

ID_VALUE = 0x544C5331
STAGING = ([KEY + 4 * k for k in range(8)] + [HASH + 4 * k for k in range(4)] + [IV + 4 * k for k in range(3)]
           + [ARG_SEQ, ARG_RECORD_LO, ARG_RECORD_HI])
WRITE_ONLY = [KEY + 4 * k for k in range(8)] + [HASH + 4 * k for k in range(4)] + [COMMAND, STATUS_CLEAR]
READ_ONLY = [ID, STATUS, RESYNC_DEFERRED, CORE_RESET, TAG_FAILURES] + [CTX + 4 * k for k in range(4)]
MAPPED = set(STAGING + WRITE_ONLY + READ_ONLY)


def plausible(header):
    length = (header[3] << 8) | header[4]
    return 20 <= header[0] <= 23 and header[1:3] == b"\x03\x03" and 17 <= length <= tls.MAX_LENGTH


def searched(header):
    return header[0] == tls.APPLICATION_DATA and plausible(header)


class ModelLimit(Exception):
    pass


# FLOW CONTEXT AND LANE STATE

class Fragment:
    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.closed = False
        self.pieces = 1

    def __repr__(self):
        return f"[{self.start},{self.end}{')' if self.closed else ' open)'}"


class Flow:
    def __init__(self, number):
        self.number = number
        self.valid = False
        self.state = IDLE
        self.key256 = False
        self.expected = 0
        self.seen = False
        self.record_seq = 0
        self.record = 0
        self.header = b""
        self.candidate = 0
        self.pending = False
        self.reason = 0
        self.window = b""
        self.abandon = None
        self.full = False
        self.refused = None
        self.cipher = None
        self.hash_key = 0
        self.static_iv = bytes(12)
        self.new_record()

    def new_record(self):
        self.fragments = []
        self.received = {}
        self.decrypted = False
        self.complete = False
        self.keystream = {}

    @property
    def length(self):
        if len(self.header) < tls.HEADER_BYTES:
            return None
        return (self.header[3] << 8) | self.header[4]

    @property
    def record_end(self):
        return tls.HEADER_BYTES + self.length

    def fragments_open(self):
        if self.state != OFFLOAD or self.length is None:
            return False
        end = seq_diff(self.expected, self.record_seq)
        return any(fragment.start > end for fragment in self.fragments)


class Segment:
    def __init__(self, flow, seq, data):
        self.flow = flow
        self.seq = seq
        self.data = bytes(data)
        self.out = bytearray(data)
        self.plain = [False] * len(data)
        self.dup = [False] * len(data)
        self.before = []
        self.after = {}

    def event(self, index, event):
        self.after.setdefault(index, []).append(event)

    def beats(self):
        for start in range(0, len(self.data), 16):
            stop = min(start + 16, len(self.data))
            events = []
            for index in range(start, stop):
                events += self.after.get(index, [])
            yield start, stop, events


# ENGINE

class Engine:
    def __init__(self):
        self.flows = {}
        self.staging = {address: 0 for address in STAGING}
        self.context_read = [0, 0, 0, 0]
        self.context_mask = [0, 0, 0, 0]
        self.status = 0
        self.deferred = 0
        self.tag_failures = 0
        self.queued = 0
        self.rsync_ready = True

    def flow(self, number):
        if number not in self.flows:
            self.flows[number] = Flow(number)
        return self.flows[number]

    # RESETS

    def reset(self, kind):
        if kind in ("core", "both"):
            self.flows = {}
            self.status = 0
            self.deferred = 0
            self.tag_failures = 0
            self.queued = 0
        if kind in ("fabric", "both"):
            self.staging = {address: 0 for address in STAGING}
            self.context_read = [0, 0, 0, 0]

    def settle(self):
        # Called after a barrier and a wait, when every join has returned from the combine unit.
        for flow in self.flows.values():
            for fragment in flow.fragments:
                fragment.pieces = 1

    def set_rsync_ready(self, ready):
        # The generator waits after raising rsync_ready, so the queue has drained before the next request.
        self.rsync_ready = ready
        if ready:
            self.queued = 0

    # HOST ACCESSES

    def access(self, write, address, data=0, size=2):
        offset = address & 0xFFF
        if size != 2 or address & 3 or offset not in MAPPED:
            return False, 0
        if write:
            if offset in STAGING:
                self.staging[offset] = data
            elif offset == STATUS_CLEAR:
                self.status &= ~data
            elif offset == COMMAND:
                self.command(data & 0xFF, (data >> 8) & 0xF, bool(data >> 16 & 1))
            return True, 0
        return True, self.read_value(offset)

    def read_value(self, offset):
        if offset == ID:
            return ID_VALUE
        if offset == STATUS:
            return self.status
        if offset == RESYNC_DEFERRED:
            return self.deferred
        if offset == TAG_FAILURES:
            return self.tag_failures
        if offset == CORE_RESET:
            return 0
        if CTX <= offset < CTX + 16:
            return self.context_read[(offset - CTX) // 4]
        if offset in WRITE_ONLY:
            return 0
        return self.staging[offset]

    def read_mask(self, address):
        offset = address & 0xFFF
        if CTX <= offset < CTX + 16:
            return self.context_mask[(offset - CTX) // 4]
        return 0xFFFFFFFF

    def staged(self, base, words):
        return b"".join(self.staging[base + 4 * k].to_bytes(4, "big") for k in range(words))

    # COMMANDS

    def command(self, number, operation, key256):
        flow = self.flow(number)
        arg_seq = self.staging[ARG_SEQ]
        arg_record = self.staging[ARG_RECORD_HI] << 32 | self.staging[ARG_RECORD_LO]

        if operation == SET_KEY:
            self.leave_offload_later(flow)
            flow.seen = False
            flow.valid = True
            flow.state = IDLE
            flow.key256 = key256
            flow.cipher = AES(self.staged(KEY, 8 if key256 else 4))
            flow.hash_key = gcm.to_int(self.staged(HASH, 4))
            flow.static_iv = self.staged(IV, 3)
            flow.pending = False

        elif operation == ARM and flow.valid:
            self.leave_offload_later(flow)
            flow.state = ARMED
            flow.record_seq = arg_seq
            flow.record = arg_record
            flow.header = b""
            flow.pending = False
            flow.new_record()

        elif operation == PASS and flow.valid:
            self.leave_offload_later(flow)
            flow.state = IDLE
            flow.pending = False

        elif operation == CONFIRM:
            if flow.valid and flow.state == CANDIDATE and flow.candidate == arg_seq:
                flow.state = CONFIRMED
                flow.record = (arg_record + flow.record) % (1 << 64)
                flow.pending = False
            else:
                self.status |= 2

        elif operation == READ:
            self.read_context(flow)

    def leave_offload_later(self, flow):
        # The clear and abandon rides the flow's next segment, so its status beat waits for that segment.
        if flow.state == OFFLOAD:
            flow.abandon = self.abandoned(flow)
            flow.full = False

    def abandoned(self, flow):
        # Once a range is refused, the lane has settled the outcome of the record it belonged to, and
        # the later records of that segment passed unchanged.
        if flow.full:
            return flow.refused
        if flow.length is not None and flow.decrypted and not flow.complete:
            return ("T", flow.number, flow.record, flow.length, ABANDONED, flow.record_seq)
        return None

    def read_context(self, flow):
        state = flow.state if flow.valid else IDLE
        word0 = state | flow.key256 << 3 | flow.fragments_open() << 4 | flow.pending << 5 | flow.valid << 31
        self.context_read = [
            word0 if flow.valid else 0,
            flow.expected,
            flow.candidate if state == CANDIDATE else flow.record_seq,
            flow.record & 0xFFFFFFFF,
        ]

        # Fields the specification leaves open in a state are masked from the expectation.
        if not flow.valid:
            self.context_mask = [0x80000007, 0, 0, 0]
        elif state == IDLE:
            self.context_mask = [0xFFFFFFFF, self.expected_mask(flow), 0, 0]
        elif state == ARMED:
            self.context_mask = [0xFFFFFFFF, self.expected_mask(flow), 0xFFFFFFFF, 0xFFFFFFFF]
        elif state == OFFLOAD and flow.length is not None:
            self.context_mask = [0xFFFFFFFF] * 4
        elif state == CONFIRMED:
            self.context_mask = [0xFFFFFFFF, 0xFFFFFFFF, 0, 0xFFFFFFFF]
        elif state == CANDIDATE:
            self.context_mask = [0xFFFFFFFF, 0xFFFFFFFF, 0 if flow.pending else 0xFFFFFFFF, 0]
        else:
            self.context_mask = [0xFFFFFFFF, 0xFFFFFFFF, 0, 0]

    @staticmethod
    def expected_mask(flow):
        # Before the flow's first segment after SET_KEY the expected sequence number belongs to no
        # stream of the new key.
        return 0xFFFFFFFF if flow.seen else 0

    # SEGMENTS

    def segment(self, number, seq, data):
        flow = self.flow(number)
        segment = Segment(number, seq, data)
        end = seq_add(seq, len(data))

        if flow.abandon:
            segment.before.append(flow.abandon)
        flow.abandon = None
        if flow.valid and flow.state == OFFLOAD and flow.full:
            self.leave_offload(flow, segment, TABLE_FULL)

        # Before the flow's first segment after SET_KEY the expected sequence number belongs to no
        # stream, so every byte of that segment is new. After it, an older copy does not move the
        # expected number back.
        seen = flow.seen
        flow.seen = flow.valid
        newer = not seen or seq_diff(end, flow.expected) > 0
        if not flow.valid or flow.state == IDLE:
            if newer:
                flow.expected = end
            return segment

        if flow.state == ARMED:
            offset = seq_diff(flow.record_seq, seq)
            if offset < 0 or seen and seq_diff(flow.expected, flow.record_seq) > 0:
                # Bytes before the expected number are a retransmission and are not searched.
                self.enter_search(flow, GAP)
                behind = seq_diff(flow.expected, seq)
                if behind <= 0 or not seen:
                    flow.expected = seq
                    self.walk(flow, segment, 0)
                elif behind < len(data):
                    self.walk(flow, segment, behind)
            elif offset >= len(data):
                if newer:
                    flow.expected = end
            else:
                flow.state = OFFLOAD
                flow.expected = flow.record_seq
                self.walk(flow, segment, offset)
            return segment

        ahead = seq_diff(seq, flow.expected)
        if ahead > 0 and flow.state == OFFLOAD and flow.length is not None:
            position = seq_diff(seq, flow.record_seq)
            if position + len(data) <= flow.record_end:
                self.record_run(flow, segment, 0, position, len(data))
                return segment
        if ahead > 0:
            if flow.state == OFFLOAD:
                self.leave_offload(flow, segment, GAP)
            else:
                self.enter_search(flow, flow.reason)
            flow.expected = seq
            self.walk(flow, segment, 0)
            return segment

        behind = -ahead
        if flow.state == OFFLOAD:
            for index in range(min(behind, len(data))):
                segment.dup[index] = True
        if behind < len(data):
            self.walk(flow, segment, behind)
        return segment

    def enter_search(self, flow, reason):
        flow.state = SEARCH
        flow.reason = reason
        flow.window = b""

    def leave_offload(self, flow, segment, reason):
        abandon = self.abandoned(flow)
        if abandon:
            segment.before.append(abandon)
        flow.new_record()
        flow.full = False
        self.enter_search(flow, reason)

    # IN-ORDER WALK

    def walk(self, flow, segment, index):
        data = segment.data
        while index < len(data):
            seq = seq_add(segment.seq, index)
            position = seq_diff(seq, flow.record_seq)

            if flow.state == SEARCH:
                self.search_byte(flow, segment, index)
                index += 1

            elif flow.length is None:
                take = min(tls.HEADER_BYTES - position, len(data) - index)
                flow.header += data[index:index + take]
                index += take
                if flow.length is not None:
                    self.header_complete(flow, segment, index - 1)

            elif flow.state == OFFLOAD:
                take = min(flow.record_end - position, len(data) - index)
                self.record_run(flow, segment, index, position, take)
                index += take
                if position + take == flow.record_end:
                    self.next_record(flow)

            else:
                take = min(flow.record_end - position, len(data) - index)
                index += take
                if position + take == flow.record_end:
                    self.next_record(flow)

        flow.expected = seq_add(segment.seq, len(data))
        if flow.state == OFFLOAD and flow.length is not None:
            end = seq_diff(flow.expected, flow.record_seq)
            for fragment in sorted(flow.fragments, key=lambda fragment: fragment.start):
                if fragment.start <= end < fragment.end:
                    end = fragment.end
            flow.expected = seq_add(flow.record_seq, end)

    def next_record(self, flow):
        flow.record_seq = seq_add(flow.record_seq, flow.record_end)
        flow.record = (flow.record + 1) % (1 << 64)
        flow.header = b""
        flow.new_record()
        if flow.state == CONFIRMED:
            flow.state = OFFLOAD

    def header_complete(self, flow, segment, index):
        if not plausible(flow.header):
            if flow.state == OFFLOAD and flow.full:
                raise ModelLimit("an implausible header follows a refused range in the same segment")
            if flow.state == OFFLOAD:
                self.enter_search(flow, IMPLAUSIBLE)
            else:
                self.enter_search(flow, flow.reason)
            flow.window = flow.header[1:]
            return
        if flow.state == CANDIDATE and flow.pending:
            self.request(flow, segment, index, flow.record_seq)

    def search_byte(self, flow, segment, index):
        window = flow.window + segment.data[index:index + 1]
        flow.window = window[-4:]
        if len(window) == 5 and searched(window):
            flow.state = CANDIDATE
            flow.record_seq = seq_add(segment.seq, index - 4)
            flow.header = window
            self.request(flow, segment, index, flow.record_seq)

    def request(self, flow, segment, index, candidate):
        flow.candidate = candidate
        flow.record = 0
        if self.queued < QUEUE_DEPTH:
            flow.pending = False
            segment.event(index, ("Q", flow.number, candidate, flow.reason))
            if not self.rsync_ready:
                self.queued += 1
        else:
            if not flow.pending:
                self.status |= 1
                self.deferred = min(self.deferred + 1, DEFERRED_MAX)
            flow.pending = True

    # LANE FRAGMENTS, DECRYPTION AND TAG

    def record_run(self, flow, segment, index, position, count):
        for start, stop, inside in self.split(flow, position, position + count):
            at = index + start - position
            if flow.full:
                return
            if inside:
                for k in range(stop - start):
                    segment.dup[at + k] = True
            else:
                self.new_range(flow, segment, at, start, stop)

    def split(self, flow, start, stop):
        pieces = []
        cursor = start
        for fragment in sorted(flow.fragments, key=lambda fragment: fragment.start):
            low = max(cursor, fragment.start)
            high = min(stop, fragment.end)
            if low < high:
                if cursor < low:
                    pieces.append((cursor, low, False))
                pieces.append((low, high, True))
                cursor = high
        if cursor < stop:
            pieces.append((cursor, stop, False))
        return pieces

    def new_range(self, flow, segment, index, start, stop):
        for fragment in flow.fragments:
            if fragment.end < start:
                fragment.closed = True

        growing = [fragment for fragment in flow.fragments if fragment.end == start and not fragment.closed]
        if growing:
            fragment = growing[0]
            fragment.end = stop
        else:
            if len(flow.fragments) == FRAGMENTS:
                flow.refused = self.abandoned(flow)
                flow.full = True
                return
            if sum(fragment.pieces for fragment in flow.fragments) >= FRAGMENTS:
                raise ModelLimit("a new fragment while a join may be outstanding")
            fragment = Fragment(start, stop)
            flow.fragments.append(fragment)

        tag_start = flow.record_end - tls.TAG_BYTES
        for position in range(start, stop):
            byte = segment.data[index + position - start]
            flow.received[position] = byte
            if position < tag_start:
                segment.out[index + position - start] = byte ^ self.keystream(flow, position)
                segment.plain[index + position - start] = True
                flow.decrypted = True

        self.close_and_join(flow)
        if len(flow.fragments) == 1 and flow.fragments[0].start == tls.HEADER_BYTES \
                and flow.fragments[0].end == flow.record_end:
            flow.complete = True
            segment.event(index + stop - start - 1, self.verdict(flow))

    def close_and_join(self, flow):
        for fragment in flow.fragments:
            if fragment.end == flow.record_end:
                fragment.closed = True
            if any(other.start == fragment.end for other in flow.fragments):
                fragment.closed = True

        joined = True
        while joined:
            joined = False
            for first in flow.fragments:
                for second in flow.fragments:
                    if first.end == second.start and second.closed:
                        first.end = second.end
                        first.closed = True
                        first.pieces += second.pieces
                        flow.fragments.remove(second)
                        joined = True
                        break
                if joined:
                    break

    def keystream(self, flow, position):
        block = (position - tls.HEADER_BYTES) // 16
        if block not in flow.keystream:
            counter = tls.nonce(flow.static_iv, flow.record) + (2 + block).to_bytes(4, "big")
            flow.keystream[block] = flow.cipher.encrypt(counter)
        return flow.keystream[block][(position - tls.HEADER_BYTES) % 16]

    def verdict(self, flow):
        tag_start = flow.record_end - tls.TAG_BYTES
        ciphertext = bytes(flow.received[p] for p in range(tls.HEADER_BYTES, tag_start))
        tag = bytes(flow.received[p] for p in range(tag_start, flow.record_end))
        j0 = gcm.to_int(tls.nonce(flow.static_iv, flow.record) + b"\x00\x00\x00\x01")
        correct = gcm.tag_of(flow.cipher, flow.hash_key, j0, flow.header, ciphertext) == tag
        if not correct:
            self.tag_failed()
        return ("T", flow.number, flow.record, flow.length, DECRYPTED if correct else TAG_WRONG, flow.record_seq)

    def tag_failed(self):
        # Counted when the status beat leaves, which a case waits for with a barrier before it reads.
        self.status |= 4
        self.tag_failures = min(self.tag_failures + 1, TAG_FAILURES_MAX)
