# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases
import tme_model as model

ZERO_LINE = bytes(model.LINE_BYTES)


def words_line(words):
    return gen_cases.words_line(list(words) + [0] * (16 - len(words)))


def descriptor(record, index):
    return model.unpack_descriptor(record.descriptors[index])


# ============================================================================
# Fingerprint
# ============================================================================

def test_crc_check_value():
    assert model.crc32c(b"123456789") == 0xE3069283


def test_crc_iscsi_vectors():
    # RFC 3720, appendix B.4
    assert model.crc32c(bytes(32)) == 0x8A9136AA
    assert model.crc32c(b"\xff" * 32) == 0x62A8AB43
    assert model.crc32c(bytes(range(32))) == 0x46DD794E
    assert model.crc32c(bytes(range(31, -1, -1))) == 0x113FDB5C


def test_fingerprint_split():
    assert model.split_fingerprint(0xFFFFFFFF) == (3, 0xFF, 0x3FFFFF)
    assert model.split_fingerprint(0x00000401) == (1, 0x00, 0x000001)
    assert model.split_fingerprint(0xE3069283) == (3, 0xA0, 0xE3069283 >> 10)


def test_force_crc_reaches_any_target():
    rng = random.Random(11)
    for _ in range(20):
        line = bytes(rng.getrandbits(8) for _ in range(64))
        target = rng.getrandbits(32)
        forced = gen_cases.force_crc(line, target, (8, 9, 10, 11))
        assert model.crc32c(forced) == target
        assert forced[:8] == line[:8] and forced[12:] == line[12:]


# ============================================================================
# Coder
# ============================================================================

def code(line, compressor=None):
    compressor = compressor or model.Compressor()
    return compressor.code_line(line)


def test_single_literal_bit_packing():
    # literal 0x11223344: type 3 in bits [1:0], word in [33:2], then 15 zero codes
    data, raw = code(words_line([0x11223344]))
    assert not raw
    assert data == bytes([0x13, 0xCD, 0x88, 0x44, 0x00, 0x00, 0x00, 0x00])


def test_full_and_partial_match_codes():
    # word 1 matches entry 0 in full, word 9 in bits [31:8] only (group 1)
    words = [0x0A0B0C0D, 0x0A0B0C0D] + [0] * 6 + [0x0A0B0C0D, 0x0A0B0CEE] + [0] * 6
    data, raw = code(gen_cases.words_line(words))
    stream = int.from_bytes(data, "little")
    assert not raw
    assert stream & 0x3 == model.CODE_LITERAL
    assert stream >> 34 & 0x3 == model.CODE_LITERAL
    group1 = stream >> (34 + 34 + 6 * 2)
    assert group1 & 0x3F == model.CODE_FULL
    assert group1 >> 6 & 0x3FFF == model.CODE_PARTIAL | 0 << 2 | 0xEE << 6
    assert len(data) == (34 * 2 + 2 * 6 + 6 + 14 + 2 * 6 + 7) // 8


def test_repeated_literal_in_one_group():
    compressor = model.Compressor()
    code(words_line([0xDEADBEEF, 0xDEADBEEF]), compressor)
    assert compressor.dictionary.entries[:3] == [0xDEADBEEF, 0xDEADBEEF, None]
    assert compressor.dictionary.pointer == 2


def test_lowest_index_and_full_before_partial():
    compressor = model.Compressor()
    compressor.dictionary.entries[0] = 0x12345600
    compressor.dictionary.entries[1] = 0x12345678
    compressor.dictionary.entries[2] = 0x12345678
    assert compressor.dictionary.classify(0x12345678) == (model.CODE_FULL, 1)
    assert compressor.dictionary.classify(0x123456FF) == (model.CODE_PARTIAL, 0)
    assert compressor.dictionary.classify(0x12335678) == (model.CODE_LITERAL, 0)


def test_dictionary_wraps_after_sixteen_literals():
    compressor = model.Compressor()
    code(gen_cases.words_line([0x1000 * (k + 1) for k in range(16)]), compressor)
    code(words_line([0xABCDEF01]), compressor)
    assert compressor.dictionary.entries[0] == 0xABCDEF01
    assert compressor.dictionary.entries[1] == 0x2000
    assert compressor.dictionary.pointer == 1


def test_escape_threshold():
    # 15 literals and one zero word code to 512 bits (64 bytes), still coded
    distinct = [0x01000000 * (k + 1) + k for k in range(15)]
    data, raw = code(gen_cases.words_line(distinct + [0]))
    assert not raw and len(data) == 64

    # a full match instead of the zero word gives 516 bits, stored raw
    line = gen_cases.words_line(distinct + [distinct[0]])
    data, raw = code(line)
    assert raw and data == line


def test_raw_line_teaches_dictionary():
    rng = random.Random(3)
    noise = bytes(rng.getrandbits(8) for _ in range(64))
    follower = noise[:4] + bytes(60)
    record = model.Engine().process_page(noise + follower + ZERO_LINE * 62)
    first, second = descriptor(record, 0), descriptor(record, 1)
    assert first["kind"] == model.KIND_RAW and first["length"] == 64
    assert second["kind"] == model.KIND_CODED and second["offset"] == 64
    assert second["length"] == (6 + 15 * 2 + 7) // 8


def test_dictionary_cleared_each_page():
    pool = gen_cases.LinePool(random.Random(5))
    first, second, third = (pool.fresh() for _ in range(3))
    engine = model.Engine()
    engine.process_page(first + third + ZERO_LINE * 62)
    record = engine.process_page(second + first + ZERO_LINE * 62)
    alone = model.Compressor().code_line(second)[0]
    assert record.data[:descriptor(record, 0)["length"]] == alone
    assert descriptor(record, 0)["offset"] == 0
    assert descriptor(record, 1)["kind"] == model.KIND_DUPLICATE


def test_decoder_round_trip():
    rng = random.Random(7)
    for _ in range(200):
        line = gen_cases.small_int_line(rng) if rng.random() < 0.8 else \
            gen_cases.random_line(rng)
        encoder, decoder = model.Compressor(), model.Decompressor()
        prefix = gen_cases.small_int_line(rng)
        decoder.decode_line(*encoder.code_line(prefix))
        data, raw = encoder.code_line(line)
        assert decoder.decode_line(data, raw) == line
        assert decoder.dictionary.entries == encoder.dictionary.entries


# ============================================================================
# Bucket table
# ============================================================================

def bucket_lines(count, slice_number=1, bucket=0x5C, seed=1):
    pool = gen_cases.LinePool(random.Random(seed))
    return [pool.fresh(slice_number, {bucket}) for _ in range(count)]


def test_reset_row_and_empty_victims():
    engine = model.Engine()
    lines = bucket_lines(4)
    row = engine.slices[1].rows[0x5C]
    assert [(w.count, w.tag, w.pointer, w.rank) for w in row] == \
        [(0, 0, 0, 0), (0, 0, 0, 1), (0, 0, 0, 2), (0, 0, 0, 3)]
    order = []
    for line in lines:
        engine.deduplicate(line)
        order.append(next(w for w in range(4) if row[w].count and
                          row[w].pointer == engine.store_writes[-1][0]))
    assert order == [3, 2, 1, 0]
    assert [w.rank for w in row] == [0, 1, 2, 3]


def test_lru_replacement_differs_from_fifo():
    engine = model.Engine()
    x = bucket_lines(6)
    for line in x[:4]:
        assert engine.deduplicate(line).inserted
    assert engine.deduplicate(x[0]).kind == model.KIND_DUPLICATE
    row = engine.slices[1].rows[0x5C]
    evicted = [w.pointer for w in row if w.rank == 3]
    result = engine.deduplicate(x[4])
    assert result.inserted and result.full_row
    assert evicted == [257]
    assert 257 not in [w.pointer for w in row]

    # the evicted line comes back as a new insert with a new pointer
    again = engine.deduplicate(x[1])
    assert again.inserted and again.pointer == 261
    assert sorted(w.rank for w in row) == [0, 1, 2, 3]


def test_hit_takes_most_recent_of_equal_tags():
    engine = model.Engine()
    first = bucket_lines(1)[0]
    second = gen_cases.colliding_line(first)
    engine.deduplicate(first)
    engine.deduplicate(second)
    result = engine.deduplicate(second)
    assert result.kind == model.KIND_DUPLICATE and result.hit_ways == 2
    assert result.pointer == 257


def test_collision():
    engine = model.Engine()
    first = bucket_lines(1, slice_number=2, bucket=0x07)[0]
    second = gen_cases.colliding_line(first)
    assert first != second and model.crc32c(first) == model.crc32c(second)

    page = first + second + second + first + ZERO_LINE * 60
    record = engine.process_page(page)
    kinds = [descriptor(record, k) for k in range(4)]
    assert kinds[0]["inserted"] and kinds[0]["pointer"] == 512
    assert kinds[1]["collision"] and kinds[1]["inserted"] and kinds[1]["pointer"] == 513
    assert kinds[1]["kind"] == model.KIND_CODED
    assert kinds[2]["kind"] == model.KIND_DUPLICATE and kinds[2]["pointer"] == 513
    assert not kinds[2]["collision"]
    assert kinds[3]["collision"] and kinds[3]["pointer"] == 514
    header = model.unpack_header(record.header)
    assert header["collision_lines"] == 2 and header["inserted_lines"] == 3
    assert model.reconstruct_page(record.beats(), engine.store) == page


def test_collision_without_pointer():
    engine = model.Engine(extent_count=0)
    first = bucket_lines(1, slice_number=0, bucket=0x09)[0]
    engine.slices[0].extents = [(0x100, 1)]
    assert engine.deduplicate(first).inserted
    result = engine.deduplicate(gen_cases.colliding_line(first))
    assert result.collision and not result.inserted and result.no_pointer
    assert result.kind == model.KIND_CODED and result.pointer == 0


def test_pointers_follow_extents():
    engine = model.Engine(extent_count=8)
    assert engine.slices[3].extents == [(768, 255), (1792, 255)]
    pointers = [engine.slices[3].take_pointer() for _ in range(511)]
    assert pointers[:2] == [768, 769]
    assert pointers[254:256] == [1022, 1792]
    assert pointers[509] == 2046
    assert pointers[510] is None


def test_miss_without_pointer_leaves_row():
    engine = model.Engine(extent_count=1)
    line = bucket_lines(1, slice_number=3, bucket=0x44)[0]
    result = engine.deduplicate(line)
    assert result.no_pointer and not result.inserted
    assert all(w.count == 0 for w in engine.slices[3].rows[0x44])


# ============================================================================
# Saturation
# ============================================================================

def test_saturation_small_limit():
    engine = model.Engine(max_count=5)
    line = bucket_lines(1)[0]
    results = [engine.deduplicate(line) for _ in range(7)]
    assert results[0].inserted
    assert all(r.kind == model.KIND_DUPLICATE for r in results[1:5])
    assert all(r.saturated and r.kind == model.KIND_CODED and not r.inserted
               and r.pointer == 0 for r in results[5:])
    assert engine.slices[1].rows[0x5C][3].count == 5


def test_saturation_at_65535():
    engine = model.Engine()
    line = gen_cases.small_int_line(random.Random(9))
    page = line * model.PAGE_LINES
    records = [engine.process_page(page) for _ in range(1025)]
    kinds = [r.kind for record in records for r in record.lines]
    assert kinds[0] == model.KIND_CODED and records[0].lines[0].inserted
    assert kinds[1:65535] == [model.KIND_DUPLICATE] * 65534
    assert kinds[65535:] == [model.KIND_CODED] * 65
    last = descriptor(records[1023], 63)
    assert last["kind"] == model.KIND_CODED and not last["inserted"]
    assert not last["collision"] and last["pointer"] == 0
    assert last["offset"] == 0 and last["length"] == len(model.Compressor().code_line(line)[0])
    header = model.unpack_header(records[1024].header)
    assert header["coded_lines"] == 64 and header["inserted_lines"] == 0
    assert header["page_number"] == 1024
    assert max(w.count for row in engine.slices[model.split_fingerprint(
        model.crc32c(line))[0]].rows for w in row) == model.MAX_COUNT


def test_saturation_eco_limit():
    engine = model.Engine(max_count=model.MAX_COUNT_ECO)
    line = gen_cases.small_int_line(random.Random(9))
    results = [engine.deduplicate(line) for _ in range(4097)]
    assert results[4094].kind == model.KIND_DUPLICATE
    assert results[4095].saturated and results[4096].saturated


# ============================================================================
# Record layout
# ============================================================================

def test_record_layout():
    rng = random.Random(21)
    pool = gen_cases.LinePool(rng)
    unique = [pool.fresh() for _ in range(3)]
    lines = [ZERO_LINE, unique[0], unique[1], unique[0], unique[2]] + [ZERO_LINE] * 59
    engine = model.Engine()
    engine.process_page(ZERO_LINE * 64)
    record = engine.process_page(b"".join(lines))
    beats = record.beats()
    assert len(beats) == model.RECORD_BEATS

    header = model.unpack_header(beats[0])
    assert header["page_number"] == 1
    assert (header["zero_lines"], header["duplicate_lines"], header["coded_lines"],
            header["raw_lines"], header["inserted_lines"]) == (60, 1, 3, 0, 3)
    assert header["data_bytes"] == len(record.data)

    # line 3 is descriptor 3 of beat 1, line 4 descriptor 0 of beat 2
    third = model.unpack_descriptor(int.from_bytes(beats[1][24:32], "little"))
    assert third["kind"] == model.KIND_DUPLICATE
    assert third["pointer"] == descriptor(record, 1)["pointer"]
    fourth = model.unpack_descriptor(int.from_bytes(beats[2][0:8], "little"))
    assert fourth["offset"] == descriptor(record, 1)["length"] + descriptor(record, 2)["length"]

    # data area starts at beat 17, and byte 0 of a beat is the last hex pair
    assert beats[17] == record.data[:32]
    text = model.beat_hex(beats[0])
    assert len(text) == 64
    assert text[-2:] == f"{beats[0][0]:02x}" and text[:2] == f"{beats[0][31]:02x}"
    assert model.hex_beat(text) == beats[0]


def test_descriptor_fields():
    value = model.pack_descriptor(3, True, True, 0xABCDEF, 0x1FC0, 64)
    assert value & 0x3 == 3 and value >> 2 & 1 and value >> 3 & 1
    assert value >> 4 & 0xFFFFFF == 0xABCDEF
    assert value >> 28 & 0x1FFF == 0x1FC0
    assert value >> 41 & 0x7F == 64
    assert value >> 48 == 0


def test_reconstruct_rejects_damage():
    rng = random.Random(23)
    pool = gen_cases.LinePool(rng)
    page = b"".join(pool.fresh() for _ in range(64))
    engine = model.Engine()
    beats = engine.process_page(page).beats()
    assert model.reconstruct_page(beats, engine.store) == page

    damaged = list(beats)
    damaged[0] = bytes([damaged[0][0] ^ 1]) + damaged[0][1:]
    with pytest.raises(ValueError):
        model.reconstruct_page(damaged, engine.store)


# ============================================================================
# Vector sets
# ============================================================================

def results_of(stream):
    engine = model.Engine()
    return [engine.deduplicate(line) for line in stream]


def test_exactness_rule_a_accepts_close_hits():
    lines = bucket_lines(4)
    assert gen_cases.exactness_faults(results_of(lines + lines[::-1] + lines)) == []


def test_exactness_rejects_close_full_row_miss():
    faults = gen_cases.exactness_faults(results_of(bucket_lines(5)))
    assert any("full row" in f for f in faults)


def test_exactness_rule_b_accepts_spaced_misses():
    pool = gen_cases.LinePool(random.Random(2))
    members = [pool.fresh(1, {0x5C}) for _ in range(6)]
    filler = pool.fresh(1, {0x01})
    stream = []
    for line in members:
        stream += [line] + [filler] * 63
    assert gen_cases.exactness_faults(results_of(stream)) == []
    close = stream[:4 * 64 + 1] + members[5:]
    assert any("full row" in f for f in gen_cases.exactness_faults(results_of(close)))


def test_exactness_rejects_insert_after_collision():
    pool = gen_cases.LinePool(random.Random(4))
    first = pool.fresh(0, {0x10})
    other = pool.fresh(0, {0x20})
    stream = [first, gen_cases.colliding_line(first), other]
    faults = gen_cases.exactness_faults(results_of(stream))
    assert any("after collision" in f for f in faults)
    assert gen_cases.exactness_faults(results_of(stream[:2])) == []


def test_exactness_rejects_close_double_tag_hit():
    pool = gen_cases.LinePool(random.Random(6))
    first = pool.fresh(0, {0x10})
    stream = [first, gen_cases.colliding_line(first), first]
    assert any("ways hold its tag" in f
               for f in gen_cases.exactness_faults(results_of(stream)))


def test_generated_cases_are_current(tmp_path):
    script = Path(gen_cases.__file__)
    subprocess.run([sys.executable, str(script), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = gen_cases.CASES_DIR
    produced = sorted(p.name for p in tmp_path.iterdir())
    assert produced == sorted(p.name for p in committed.iterdir())
    for name in produced:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name


def test_generated_records_reconstruct():
    for name, *_ in gen_cases.SETS:
        lines = (gen_cases.CASES_DIR / f"{name}.beats.hex").read_text().split()
        records = (gen_cases.CASES_DIR / f"{name}.record.hex").read_text().split()
        meta = [int(v, 16) for v in (gen_cases.CASES_DIR / f"{name}.meta.hex").read_text().split()]
        store_lines = (gen_cases.CASES_DIR / f"{name}.store.hex").read_text().split()
        assert len(lines) == meta[0] * 128 and len(records) == meta[0] * 145
        assert all(len(text) == 64 for text in lines + records + store_lines)

        store = {}
        for k in range(0, len(store_lines), 3):
            pointer = int(store_lines[k], 16)
            store[pointer] = b"".join(model.hex_beat(t) for t in store_lines[k + 1:k + 3])
        for page in range(meta[0]):
            beats = [model.hex_beat(t) for t in records[145 * page:145 * (page + 1)]]
            data = b"".join(model.hex_beat(t) for t in lines[128 * page:128 * (page + 1)])
            assert model.reconstruct_page(beats, store) == data
            assert model.unpack_header(beats[0])["page_number"] == page
