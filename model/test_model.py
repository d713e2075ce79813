import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aes import AES
import engine
from engine import Engine
import gcm
import gen_cases
import tls


FIXTURES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "fixtures")


def fixture_cases(name):
    cases = []
    with open(os.path.join(FIXTURES, name)) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if tokens[0] == "case":
                cases.append({"name": tokens[1]})
            else:
                cases[-1][tokens[0]] = bytes.fromhex(tokens[1]) if len(tokens) > 1 else b""
    return cases


# KNOWN ANSWERS

@pytest.mark.parametrize("case", fixture_cases("fips197_aes.txt"), ids=lambda case: case["name"])
def test_aes_known_answer(case):
    assert AES(case["key"]).encrypt(case["plaintext"]) == case["ciphertext"]


@pytest.mark.parametrize("case", fixture_cases("gcm_mcgrew_viega.txt"), ids=lambda case: case["name"])
def test_gcm_known_answer(case):
    assert gcm.to_bytes(gcm.hash_key(AES(case["key"]))) == case["hash"]
    ciphertext, tag = gcm.encrypt(case["key"], case["iv"], case["plaintext"], case["aad"])
    assert ciphertext == case["ciphertext"]
    assert tag == case["tag"]
    plaintext, correct = gcm.decrypt(case["key"], case["iv"], ciphertext, tag, case["aad"])
    assert correct and plaintext == case["plaintext"]
    forged = bytes([tag[0] ^ 1]) + tag[1:]
    assert not gcm.decrypt(case["key"], case["iv"], ciphertext, forged, case["aad"])[1]


def test_fixtures_cite_their_source():
    for name in ("fips197_aes.txt", "gcm_mcgrew_viega.txt"):
        with open(os.path.join(FIXTURES, name)) as handle:
            first = handle.readline()
        assert first.startswith("# ") and ("FIPS 197" in first or "McGrew and Viega" in first)


# JOIN IDENTITY

def test_join_of_whole_blocks():
    rnd = random.Random(1)
    for _ in range(50):
        h = rnd.getrandbits(128)
        blocks = rnd.randbytes(16 * rnd.randrange(1, 40))
        split = 16 * rnd.randrange(0, len(blocks) // 16 + 1)
        first = gcm.ghash(h, blocks[:split])
        second = gcm.ghash(h, blocks[split:])
        assert gcm.join(first, second, h, (len(blocks) - split) // 16) == gcm.ghash(h, blocks)


def test_join_with_split_boundary_block():
    # A boundary block shared by two fragments is completed and folded into the first hash, so n grows by one.
    rnd = random.Random(2)
    for _ in range(50):
        h = rnd.getrandbits(128)
        blocks = rnd.randbytes(16 * rnd.randrange(2, 40))
        boundary = rnd.randrange(0, len(blocks) // 16 - 1)
        first = gcm.ghash(h, blocks[:16 * boundary])
        completed = gcm.to_int(blocks[16 * boundary:16 * boundary + 16])
        second = gcm.ghash(h, blocks[16 * boundary + 16:])
        n = len(blocks) // 16 - boundary - 1
        assert gcm.join(first ^ completed, second, h, n + 1) == gcm.ghash(h, blocks)


def test_join_fails_with_wrong_count():
    h = 0x66E94BD4EF8A2C3B884CFA59CA342B2E
    blocks = bytes(range(64))
    first = gcm.ghash(h, blocks[:32])
    second = gcm.ghash(h, blocks[32:])
    assert gcm.join(first, second, h, 1) != gcm.ghash(h, blocks)


# TLS RECORDS

def test_tls_round_trip():
    rnd = random.Random(3)
    for key_bytes in (16, 32):
        for _ in range(10):
            key = rnd.randbytes(key_bytes)
            static_iv = rnd.randbytes(12)
            record = rnd.getrandbits(64)
            content = rnd.randbytes(rnd.randrange(0, 600))
            data = tls.seal(key, static_iv, record, content)
            assert data[:5] == bytes([23, 3, 3]) + (len(content) + 17).to_bytes(2, "big")
            plaintext, correct = tls.open_record(key, static_iv, record, data)
            assert correct and plaintext == content + bytes([23])
            assert not tls.open_record(key, static_iv, record + 1, data)[1]
            tampered = bytearray(data)
            tampered[rnd.randrange(5, len(data))] ^= 0x20
            assert not tls.open_record(key, static_iv, record, bytes(tampered))[1]


def test_tls_nonce_is_padded_record_number():
    static_iv = bytes(range(12))
    assert tls.nonce(static_iv, 0) == static_iv
    assert tls.nonce(static_iv, 0x0102) == bytes(range(10)) + bytes([10 ^ 1, 11 ^ 2])


def test_tls_matches_gcm_with_header_as_aad():
    key = bytes(16)
    static_iv = bytes(12)
    data = tls.seal(key, static_iv, 5, b"abc")
    ciphertext, tag = gcm.encrypt(key, tls.nonce(static_iv, 5), b"abc\x17", data[:5])
    assert data[5:] == ciphertext + tag


# MODEL BEHAVIOUR

class Bench:
    def __init__(self, flow=5, key_bytes=16, record_sizes=(500, 300, 700), seq=0x1000, record=7):
        self.case = gen_cases.Case("test", [])
        self.engine = self.case.engine
        self.stream = gen_cases.Stream(self.case, flow, key_bytes, seq=seq, record=record)
        for size in record_sizes:
            self.stream.add_record(size)
        self.stream.program()

    def arm(self, index=0):
        self.stream.arm(index)

    def send(self, start, stop, data=None):
        return self.stream.send(start, stop, data)

    def statuses(self):
        return [line.split() for line in self.case.lines if line.startswith("T ")]

    def requests(self):
        return [line.split() for line in self.case.lines if line.startswith("Q ")]

    def flow(self):
        return self.engine.flow(self.stream.flow)

    def record(self, index):
        return self.stream.records[index][0]


def codes(bench):
    return [int(tokens[4]) for tokens in bench.statuses()]


def test_in_order_records_pass():
    bench = Bench()
    bench.arm()
    for start, stop in bench.stream.cuts([100, 37, 256]):
        bench.send(start, stop)
    assert codes(bench) == [1, 1, 1]
    assert gen_cases.check_case(bench.case.lines) == 3


def test_not_armed_passes_unchanged():
    bench = Bench()
    result = bench.send(0, 400)
    assert bytes(result.out) == bytes(bench.stream.data[:400])
    assert not any(result.plain) and not any(result.dup)
    assert codes(bench) == []


def test_retransmission_is_dup_and_straddle_is_split():
    bench = Bench()
    bench.arm()
    bench.send(0, 200)
    result = bench.send(100, 300)
    assert result.dup == [True] * 100 + [False] * 100
    assert all(result.plain[100:])
    for start, stop in bench.stream.cuts([300], 300):
        bench.send(start, stop)
    assert codes(bench) == [1, 1, 1]
    gen_cases.check_case(bench.case.lines)


def test_swap_makes_three_fragments_and_passes():
    bench = Bench()
    bench.arm()
    bench.send(0, 100)
    bench.send(200, 300)
    assert len(bench.flow().fragments) == 2
    assert bench.flow().fragments_open()
    bench.send(100, 200)
    assert len(bench.flow().fragments) == 2
    assert not bench.flow().fragments_open()
    assert bench.engine.flows[5].expected == bench.stream.at(300)
    bench.send(300, len(bench.stream.data))
    assert codes(bench) == [1, 1, 1]
    gen_cases.check_case(bench.case.lines)


def test_forged_duplicate_ahead_is_dup_and_tag_passes():
    bench = Bench()
    bench.arm()
    bench.send(0, 100)
    bench.send(200, 300)
    forged = bytes(b ^ 0xFF for b in bench.stream.data[220:260])
    result = bench.send(220, 260, forged)
    assert all(result.dup) and not any(result.plain)
    assert bytes(result.out) == forged
    bench.send(100, len(bench.stream.data))
    assert codes(bench) == [1, 1, 1]
    gen_cases.check_case(bench.case.lines)


def test_fifth_fragment_goes_to_search_with_reason_2():
    bench = Bench(record_sizes=(900, 300, 300))
    bench.arm()
    bench.send(0, 100)
    for start in (200, 300, 400):
        bench.send(start, start + 50)
    assert len(bench.flow().fragments) == 4
    result = bench.send(600, 650)
    assert not any(result.plain)
    assert bench.flow().full
    bench.send(bench.record(1), len(bench.stream.data))
    assert bench.flow().state == engine.CANDIDATE
    assert codes(bench) == [3]
    assert bench.requests()[0][3] == "2"
    gen_cases.check_case(bench.case.lines)


def test_refused_range_that_runs_on_abandons_the_refused_record():
    bench = Bench(record_sizes=(999, 300, 200, 400))
    bench.arm()
    bench.send(0, 1)
    bench.send(1, 100)
    for start in (200, 400, 600):
        bench.send(start, start + 50)
    stop = bench.record(2) + 20
    result = bench.send(100, stop)
    assert not any(result.plain) and not any(result.dup)
    assert bench.flow().full
    bench.send(stop, len(bench.stream.data))
    assert bench.statuses() == [["T", "5", f"{7:016x}", "1016", "3", f"{0x1000:08x}"]]
    assert bench.requests()[0][3] == "2"
    gen_cases.check_case(bench.case.lines)


def test_gap_beyond_record_end_resyncs_through_confirm():
    bench = Bench(record_sizes=(500, 300, 700, 200, 100))
    bench.arm()
    bench.send(0, 100)
    bench.send(bench.record(1) + 10, bench.record(2) + 40)
    assert codes(bench) == [3]
    assert bench.flow().state == engine.CANDIDATE
    assert bench.requests() == [["Q", "5", f"{bench.stream.at(bench.record(2)):08x}", "1"]]
    bench.send(bench.record(2) + 40, bench.record(3) + 20)
    bench.case.confirm(5, bench.stream.at(bench.record(2)), bench.stream.records[2][1])
    assert bench.flow().state == engine.CONFIRMED
    assert bench.flow().record == bench.stream.records[3][1]
    bench.send(bench.record(3) + 20, len(bench.stream.data))
    assert codes(bench) == [3, 1]
    assert int(bench.statuses()[1][2], 16) == bench.stream.records[4][1]
    gen_cases.check_case(bench.case.lines)


def test_confirm_of_other_candidate_is_ignored():
    bench = Bench(record_sizes=(500, 300, 700))
    bench.arm()
    bench.send(0, 100)
    bench.send(bench.record(1) + 10, bench.record(2) + 40)
    bench.case.confirm(5, bench.stream.at(bench.record(1)), 9)
    assert bench.flow().state == engine.CANDIDATE
    assert bench.engine.status == 2


def test_implausible_header_gives_reason_3():
    bench = Bench(record_sizes=(100, 100, 100))
    bench.stream.data[bench.record(1) + 1] = 0x02
    bench.arm()
    bench.send(0, len(bench.stream.data))
    assert codes(bench) == [1]
    assert bench.requests() == [["Q", "5", f"{bench.stream.at(bench.record(2)):08x}", "3"]]


def test_armed_segment_beyond_goes_to_search():
    bench = Bench()
    bench.arm(1)
    bench.send(bench.record(1) + 10, len(bench.stream.data))
    assert bench.flow().state == engine.CANDIDATE
    assert bench.requests()[0][2:] == [f"{bench.stream.at(bench.record(2)):08x}", "1"]


def test_pass_abandons_at_next_segment():
    bench = Bench()
    bench.arm()
    bench.send(0, 100)
    bench.case.command(5, engine.PASS)
    assert codes(bench) == []
    result = bench.send(100, 200)
    assert codes(bench) == [3]
    assert not any(result.plain)


def test_queue_full_defers_and_sends_at_later_header():
    case = gen_cases.Case("test", [])
    case.param("rsync_ready_pct", 0)
    streams = []
    for flow in range(9):
        stream = gen_cases.Stream(case, 4 * flow, seq=0x100 * flow, record=0)
        for _ in range(4):
            stream.add_record(200)
        stream.program()
        stream.arm()
        streams.append(stream)
    for stream in streams:
        stream.send(0, 50)
        stream.send(stream.records[1][0] - 5, stream.records[2][0] + 30)
    assert len([line for line in case.lines if line.startswith("Q ")]) == 8
    assert case.engine.status == 1 and case.engine.deferred == 1
    assert case.engine.flow(32).pending
    case.param("rsync_ready_pct", 100)
    last = streams[-1]
    last.send(last.records[2][0] + 30, len(last.data))
    assert f"Q 32 {last.at(last.records[3][0]):08x} 1" in case.lines
    assert not case.engine.flow(32).pending


def test_registers_answer_error_for_bad_accesses():
    model = Engine()
    assert model.access(False, 0x000) == (True, engine.ID_VALUE)
    assert model.access(False, 0x018) == (False, 0)
    assert model.access(False, 0x002) == (False, 0)
    assert model.access(False, 0x000, size=0) == (False, 0)
    assert model.access(True, 0x020, 0x1234) == (True, 0)
    assert model.access(False, 0x020) == (True, 0)
    assert model.access(True, 0x050, 0x1234) == (True, 0)
    assert model.access(False, 0x050) == (True, 0x1234)
    model.reset("fabric")
    assert model.access(False, 0x050) == (True, 0)


def test_tag_failures_count_set_status_and_saturate():
    bench = Bench(record_sizes=(100, 200, 50))
    gen_cases.corrupt(bench.stream, bench.record(1) + 5 + 200 + 1, 0x40)
    bench.arm()
    bench.send(0, len(bench.stream.data))
    assert codes(bench) == [1, 2, 1]
    with pytest.raises(ValueError):
        bench.case.read(engine.TAG_FAILURES)
    bench.case.barrier()
    model = bench.engine
    assert model.access(False, engine.TAG_FAILURES) == (True, 1)
    assert model.access(False, engine.STATUS) == (True, 4)
    assert model.access(True, engine.TAG_FAILURES, 0) == (True, 0)
    assert model.access(True, engine.STATUS_CLEAR, 3) == (True, 0)
    assert model.access(False, engine.STATUS) == (True, 4)
    assert model.access(True, engine.STATUS_CLEAR, 4) == (True, 0)
    assert model.access(False, engine.STATUS) == (True, 0)
    assert model.access(False, engine.TAG_FAILURES) == (True, 1)

    model.tag_failures = engine.TAG_FAILURES_MAX - 1
    model.tag_failed()
    model.access(True, engine.STATUS_CLEAR, 4)
    model.tag_failed()
    assert model.access(False, engine.TAG_FAILURES) == (True, 0xFFFF)
    assert model.access(False, engine.STATUS) == (True, 4)

    model.reset("fabric")
    assert model.access(False, engine.TAG_FAILURES) == (True, 0xFFFF)
    assert model.access(False, engine.STATUS) == (True, 4)
    model.reset("core")
    assert model.access(False, engine.TAG_FAILURES) == (True, 0)
    assert model.access(False, engine.STATUS) == (True, 0)


def test_check_fails_on_a_wrong_tag_failure_count():
    lines = read_lines("tag_status.txt")
    number = next(k for k, line in enumerate(lines) if line.startswith("R 00000014 ") and line.split()[2] != "00000000")
    tokens = lines[number].split()
    tokens[2] = f"{int(tokens[2], 16) - 1:08x}"
    lines[number] = " ".join(tokens)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_case(lines)


def test_check_fails_on_a_wrong_status_bit_2():
    lines = read_lines("tag_status.txt")
    number = next(k for k, line in enumerate(lines) if line.startswith("R 00000004 ") and int(line.split()[2], 16) & 4)
    tokens = lines[number].split()
    tokens[2] = f"{int(tokens[2], 16) & ~4:08x}"
    lines[number] = " ".join(tokens)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_case(lines)


def test_core_reset_invalidates_flows():
    bench = Bench()
    bench.arm()
    bench.send(0, 100)
    bench.case.reset("core")
    result = bench.send(100, 200)
    assert not any(result.plain)
    assert codes(bench) == []


# CASE FILES

CASE_FILES = sorted(name for name in os.listdir(gen_cases.CASES_DIR) if name.endswith(".txt"))


def read_lines(name):
    with open(os.path.join(gen_cases.CASES_DIR, name)) as handle:
        return handle.read().splitlines()


def test_every_run_has_a_case():
    assert sorted(name + ".txt" for name in gen_cases.RUNS) == CASE_FILES


@pytest.mark.parametrize("name", CASE_FILES)
def test_case_file_is_consistent(name):
    lines = read_lines(name)
    assert lines[0] == gen_cases.HEADER
    assert lines[-1] == "E"
    gen_cases.check_case(lines)


@pytest.mark.parametrize("name", CASE_FILES)
def test_case_file_is_up_to_date(name):
    case = gen_cases.RUNS[name[:-4]]()
    assert case.text() == "\n".join(read_lines(name)) + "\n"


def test_check_fails_on_a_changed_plaintext_byte():
    lines = read_lines("tagfail.txt")
    number = next(k for k, line in enumerate(lines) if line.startswith("X ") and line.split()[6] != "0000")
    tokens = lines[number].split()
    first_plain = (int(tokens[6], 16) & -int(tokens[6], 16)).bit_length() - 1
    data = bytearray.fromhex(tokens[8])
    data[first_plain] ^= 1
    tokens[8] = data.hex()
    lines[number] = " ".join(tokens)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_case(lines)


def test_check_fails_on_a_wrong_code():
    lines = read_lines("tagfail.txt")
    number = next(k for k, line in enumerate(lines) if line.startswith("T ") and line.split()[4] == "1")
    lines[number] = lines[number].replace(" 1 ", " 2 ", 1)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_case(lines)


def test_check_fails_on_a_changed_passed_byte():
    lines = read_lines("ahb.txt")
    number = next(k for k, line in enumerate(lines) if line.startswith("X ") and line.split()[4] == "1")
    tokens = lines[number].split()
    tokens[8] = ("ff" if tokens[8][:2] != "ff" else "00") + tokens[8][2:]
    lines[number] = " ".join(tokens)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_case(lines)


@pytest.mark.parametrize("seed", range(60))
def test_random_arrival_orders_stay_consistent(seed):
    # Random reordering, loss and resends of one flow's segments, replayed against plain AES-GCM.
    case = gen_cases.Case(f"random-{seed}", [])
    rnd = random.Random(seed)
    stream = gen_cases.Stream(case, 9, rnd.choice([16, 32]), seq=rnd.choice([None, 0xFFFFFF00]))
    for _ in range(rnd.randrange(2, 6)):
        stream.add_record(rnd.randrange(16, 900))
    stream.program()
    stream.arm()
    pieces = stream.cuts([rnd.randrange(20, 300) for _ in range(8)])
    order = []
    for piece in pieces:
        if order and rnd.random() < 0.3:
            order.insert(len(order) - 1, piece)
        else:
            order.append(piece)
        if rnd.random() < 0.15:
            order.append(rnd.choice(order))
    if rnd.random() < 0.3:
        del order[rnd.randrange(len(order))]
    # Joins settle between segments here, so their timing never decides the fifth fragment.
    for start, stop in order:
        case.settle()
        stream.send(start, stop)

    # A record left in progress gets its code 3 with the next segment after PASS.
    case.command(9, engine.PASS)
    stream.send(*pieces[0])
    gen_cases.check_case(case.lines)
    if stream.records and all(piece in order for piece in pieces):
        assert all(tokens[4] in ("1", "3") for tokens in
                   (line.split() for line in case.lines if line.startswith("T ")))


def test_header_split_over_segments_and_sequence_wrap():
    bench = Bench(seq=0xFFFFFFFE, record_sizes=(40, 40, 40))
    bench.arm()
    for start, stop in [(0, 2), (2, 4), (4, 5), (5, 62), (62, 65), (65, len(bench.stream.data))]:
        bench.send(start, stop)
    assert codes(bench) == [1, 1, 1]
    gen_cases.check_case(bench.case.lines)


def test_ahead_of_an_unparsed_header_goes_to_search():
    bench = Bench()
    bench.arm()
    bench.send(0, bench.record(1) + 3)
    bench.send(bench.record(1) + 40, bench.record(1) + 80)
    assert bench.flow().state == engine.SEARCH
    assert codes(bench) == [1]


def test_fragment_count_that_depends_on_join_timing_is_refused():
    bench = Bench(record_sizes=(1200,))
    bench.arm()
    bench.send(0, 100)
    bench.send(200, 300)
    bench.send(100, 200)
    bench.send(400, 500)
    with pytest.raises(engine.ModelLimit):
        bench.send(300, 400)
    bench.case.settle()
    bench.send(300, 400)
    bench.send(500, len(bench.stream.data))
    assert codes(bench) == [1]
