#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : directed vector sets for the top-level testbench
# ============================================================================

import argparse
import random
import sys
import textwrap
from pathlib import Path

import tme_model as model

CASES_DIR   = Path(__file__).resolve().parent.parent / "tests" / "cases"
EXTENTS     = 8
SLOTS       = 64
ZERO_LINE   = bytes(model.LINE_BYTES)
GENERATOR   = "model/gen_cases.py"

# ============================================================================
# Line builders
# ============================================================================


def words_line(words):
    return b"".join(w.to_bytes(4, "little") for w in words)


def small_int_line(rng):
    words = []
    for _ in range(16):
        if rng.random() < 0.125:
            words.append(rng.getrandbits(32))
        else:
            words.append(rng.randrange(256))
    return words_line(words)


def random_line(rng):
    return bytes(rng.getrandbits(8) for _ in range(model.LINE_BYTES))


class LinePool:
    """Hands out non-zero lines whose fingerprints were never used before."""

    def __init__(self, rng):
        self.rng = rng
        self.fingerprints = set()

    def fresh(self, slice_number=None, buckets=None, avoid=(), make=small_int_line):
        while True:
            line = make(self.rng)
            fingerprint = model.crc32c(line)
            found_slice, bucket, _ = model.split_fingerprint(fingerprint)
            if not any(line) or fingerprint in self.fingerprints:
                continue
            if slice_number is not None and found_slice != slice_number:
                continue
            if buckets is not None and bucket not in buckets:
                continue
            if bucket in avoid:
                continue
            self.fingerprints.add(fingerprint)
            return line


def force_crc(line, target, positions):
    """Rewrites the bytes at four positions so that the line's CRC-32C is target."""
    if len(positions) != 4:
        raise ValueError("four byte positions are needed")

    zero = model.crc32c(bytes(len(line)))
    basis = {}
    for bit in range(32):
        delta = bytearray(len(line))
        delta[positions[bit // 8]] = 1 << (bit % 8)
        vector = model.crc32c(delta) ^ zero
        combination = 1 << bit
        while vector:
            pivot = vector.bit_length() - 1
            if pivot not in basis:
                basis[pivot] = (vector, combination)
                break
            vector ^= basis[pivot][0]
            combination ^= basis[pivot][1]

    residual = model.crc32c(line) ^ target
    solution = 0
    while residual:
        pivot = residual.bit_length() - 1
        if pivot not in basis:
            raise ValueError("these byte positions cannot reach the target")
        residual ^= basis[pivot][0]
        solution ^= basis[pivot][1]

    forced = bytearray(line)
    for bit in range(32):
        if solution >> bit & 1:
            forced[positions[bit // 8]] ^= 1 << (bit % 8)
    return bytes(forced)


def colliding_line(line):
    """A different line with the same CRC-32C (word 3 changed, word 13 repairs it)."""
    words = model.line_words(line)
    words[3] ^= 0x5A5A0000
    changed = force_crc(words_line(words), model.crc32c(line), (52, 53, 54, 55))
    if changed == line or not any(changed):
        raise ValueError("no distinct colliding line")
    return changed


def paginate(lines):
    if len(lines) % model.PAGE_LINES:
        raise ValueError(f"{len(lines)} lines do not fill whole pages")
    return [b"".join(lines[k:k + model.PAGE_LINES])
            for k in range(0, len(lines), model.PAGE_LINES)]


# ============================================================================
# Vector sets
# ============================================================================

def build_workload(rng):
    pool = LinePool(rng)
    uniques_by_page = []
    lines = []
    for page in range(8):
        while True:
            kinds = ["zero"] * 16 + ["duplicate"] * 16 + ["unique"] * 32
            rng.shuffle(kinds)
            if page >= 2 or kinds.index("unique") < kinds.index("duplicate"):
                break

        # duplicates reach back at least two pages once there are two pages behind
        page_uniques = []
        for kind in kinds:
            if kind == "zero":
                lines.append(ZERO_LINE)
            elif kind == "unique":
                line = pool.fresh()
                page_uniques.append(line)
                lines.append(line)
            elif page >= 2:
                sources = [u for earlier in uniques_by_page[:page - 1] for u in earlier]
                lines.append(rng.choice(sources))
            else:
                sources = [u for earlier in uniques_by_page for u in earlier] + page_uniques
                lines.append(rng.choice(sources))
        uniques_by_page.append(page_uniques)
    return paginate(lines)


def build_repeated(rng):
    pool = LinePool(rng)
    first = pool.fresh()
    second = pool.fresh()
    mixed = [pool.fresh() for _ in range(60)] + [ZERO_LINE] * 4
    rng.shuffle(mixed)
    return paginate([first] * 64 + [second] * 64 + mixed + mixed)


def reused_words_line(line, rng):
    words = model.line_words(line)
    rng.shuffle(words)
    words[0] = 0
    words[1] ^= 0x5A
    return words_line(words)


def build_random(rng):
    pool = LinePool(rng)
    lines = [pool.fresh(make=random_line) for _ in range(3 * model.PAGE_LINES)]

    # last page: each raw line is followed by a line that codes from its words
    for _ in range(model.PAGE_LINES // 2):
        raw = pool.fresh(make=random_line)
        lines += [raw, pool.fresh(make=lambda r: reused_words_line(raw, r))]
    return paginate(lines)


def build_same_bucket(rng):
    # every line goes to slice 1, buckets B and C are spaced, E and G are not
    pool = LinePool(rng)
    members = {
        "b": [pool.fresh(1, {0x11}) for _ in range(5)],
        "c": [pool.fresh(1, {0x12}) for _ in range(5)],
        "e": [pool.fresh(1, {0x40}) for _ in range(4)],
        "g": [pool.fresh(1, {0x41}) for _ in range(4)],
    }
    fillers = [pool.fresh(1, {bucket}) for bucket in (0x80, 0x81, 0x82, 0x83) for _ in range(2)]

    def sequence(pattern):
        return [members[item[0]][int(item[1])] for item in pattern.split()]

    program_b = sequence("b0 b1 b2 b3 b0 b4 b1 b2")
    program_c = sequence("c0 c1 c0 c2 c3 c4 c0 c1")
    close = sequence("e0 e0 e1 g0 e1 g0 e0 g1 e2 e2 g1 e3 g2 e0 g3 e1 "
                     "g3 g2 e3 e2 g0 g0 e1 g1 e0 e3 g2 g3 e2 g1 e0")
    others = members["e"] + members["g"] + fillers

    lines = []
    for step in range(8):
        lines.append(program_b[step])
        lines += close if step == 0 else [rng.choice(others) for _ in range(31)]
        lines.append(program_c[step])
        lines += [rng.choice(others) for _ in range(31)]
    return paginate(lines)


def build_pinned(rng):
    pool = LinePool(rng)
    members = [pool.fresh(2, {0x33}) for _ in range(8)]
    lines = []
    for _ in range(2 * model.PAGE_LINES):
        lines.append(ZERO_LINE if rng.random() < 0.125 else rng.choice(members))
    return paginate(lines)


def build_collision(rng):
    pool = LinePool(rng)

    # slice 0: a close pair, a distant pair, then a copy of the first line of
    # the distant pair, which is checked against its partner only
    busy = {0x21, 0x22}
    fillers = [pool.fresh(0, avoid=busy) for _ in range(6)]
    first_near = pool.fresh(0, {0x21})
    first_far = pool.fresh(0, {0x22})
    program_a = fillers + [first_near, first_far, colliding_line(first_near)]
    program_a += [rng.choice(fillers) for _ in range(63)]
    program_a.append(colliding_line(first_far))
    program_a += [rng.choice(fillers) for _ in range(63)]
    program_a.append(first_far)
    program_a += [rng.choice(fillers) for _ in range(7)]

    # slice 2: a distant pair whose second line comes back as a duplicate
    busy = {0x31, 0x32}
    fillers = [pool.fresh(2, avoid=busy) for _ in range(5)]
    first_far = pool.fresh(2, {0x31})
    first_near = pool.fresh(2, {0x32})
    second_far = colliding_line(first_far)
    program_b = fillers + [first_far, first_near, colliding_line(first_near)]
    program_b += [rng.choice(fillers) for _ in range(63)]
    program_b.append(second_far)
    program_b += [rng.choice(fillers) for _ in range(63)]
    program_b.append(second_far)
    program_b += [rng.choice(fillers) for _ in range(8)]

    others = [ZERO_LINE] * 16 + [pool.fresh(1 + 2 * (k % 2)) for k in range(16)]
    rng.shuffle(others)

    lines = []
    sources = [program_a, program_b]
    turn = 0
    for position in range(5 * model.PAGE_LINES):
        if position % 10 == 9:
            lines.append(others.pop())
        else:
            lines.append(sources[turn].pop(0))
            turn ^= 1
    if program_a or program_b or others:
        raise ValueError("collision programs do not fill five pages")
    return paginate(lines)


SETS = [
    ("workload",    build_workload,    True,  1,
     "A quarter zero lines, a quarter duplicates (from two or more pages back "
     "after page 1) and half unique lines of small integer words."),
    ("repeated",    build_repeated,    True,  2,
     "Two pages each of one repeated line, then two identical pages."),
    ("random",      build_random,      True,  3,
     "Random bytes, so every line is raw, except the odd lines of the last "
     "page, which are built from the words of the raw line before them and "
     "are coded."),
    ("same_bucket", build_same_bucket, True,  4,
     "Slice 1 only, with LRU replacement in buckets 0x11 and 0x12 and lines "
     "back to back in buckets 0x40 and 0x41."),
    ("collision",   build_collision,   True,  5,
     "Four colliding pairs in slices 0 and 2, a collision against the most "
     "recent of two ways with one tag, and a duplicate of a colliding line."),
    ("pinned",      build_pinned,      False, 6,
     "Eight lines of one bucket of slice 2 back to back, so misses meet "
     "pinned ways."),
]

# ============================================================================
# Exact-match check
# ============================================================================

def exactness_faults(results):
    faults = []
    lines = [r for r in results if r.kind != model.KIND_ZERO]

    # per line
    for r in lines:
        if r.saturated:
            faults.append(f"slice {r.slice_number} line {r.slice_index}: count saturated")
        if r.no_pointer:
            faults.append(f"slice {r.slice_number} line {r.slice_index}: no pointer")

    # per bucket
    buckets = {}
    for r in lines:
        buckets.setdefault((r.slice_number, r.bucket), []).append(r)
    for (slice_number, bucket), members in sorted(buckets.items()):
        spaced = all(later.slice_index - earlier.slice_index >= SLOTS
                     for earlier, later in zip(members, members[1:]))
        if spaced:
            continue
        for r in members:
            if r.full_row:
                faults.append(f"slice {slice_number} bucket {bucket:#04x} line "
                              f"{r.slice_index}: full row at a miss")
            if r.hit_ways > 1:
                faults.append(f"slice {slice_number} bucket {bucket:#04x} line "
                              f"{r.slice_index}: {r.hit_ways} ways hold its tag")

    # per slice
    for slice_number in range(model.SLICES):
        members = [r for r in lines if r.slice_number == slice_number]
        for position, r in enumerate(members):
            if not r.collision:
                continue
            for later in members[position + 1:]:
                if later.slice_index - r.slice_index >= SLOTS:
                    break
                if later.inserted:
                    faults.append(f"slice {slice_number} line {later.slice_index}: "
                                  f"insert within 63 lines after collision line "
                                  f"{r.slice_index}")
    return faults


# ============================================================================
# Output
# ============================================================================

def run_set(pages):
    engine = model.Engine(EXTENTS)
    records = [engine.process_page(page) for page in pages]
    for number, (page, record) in enumerate(zip(pages, records)):
        if model.reconstruct_page(record.beats(), engine.store) != page:
            raise RuntimeError(f"page {number} does not reconstruct")
    return engine, records


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_set(out_dir, name, pages, engine, records, exact):
    beats = [page[k:k + model.BEAT_BYTES]
             for page in pages for k in range(0, model.PAGE_BYTES, model.BEAT_BYTES)]
    write_lines(out_dir / f"{name}.beats.hex", [model.beat_hex(b) for b in beats])
    write_lines(out_dir / f"{name}.record.hex",
                [model.beat_hex(b) for record in records for b in record.beats()])
    write_lines(out_dir / f"{name}.meta.hex",
                [f"{len(pages):08x}", f"{int(exact):08x}", f"{EXTENTS:08x}"])

    store = []
    for pointer, line in engine.store_writes:
        store.append(model.beat_hex(pointer.to_bytes(model.BEAT_BYTES, "little")))
        store.append(model.beat_hex(line[:model.BEAT_BYTES]))
        store.append(model.beat_hex(line[model.BEAT_BYTES:]))
    write_lines(out_dir / f"{name}.store.hex", store)


def totals(records):
    sums = dict.fromkeys(model.HEADER_FIELDS, 0)
    for record in records:
        header = model.unpack_header(record.header)
        for name in model.HEADER_FIELDS:
            sums[name] += header[name]
    return sums


README_HEAD = """\
.. Generated by {generator}, do not edit.

Directed test vectors
=====================

1 Vector sets
-------------

Every set is a stream of whole pages with the page records that the untimed
reference model (``model/tme_model.py``) produces for it. The table gives each
set with the sum of its header counts over all pages. The column exact is
line 1 of the set's ``meta.hex`` file.

{table}

2 Running a set
---------------

A set assumes the engine state that follows a core reset, so every set is
started from a core reset (empty bucket tables, page numbers from 0). Once
STATUS.core_ready is set, and before the first beat, the testbench must do
the following:

#. Write STORE_BASE = 1, so the shared store occupies 1 GB to 2 GB. With
   STORE_BASE = 0 the shared-store line at pointer 0 and the record of page 0
   would share address 0.
#. Push the extents k = 0 to N - 1 (N is line 2 of ``meta.hex``) in order
   through FREE_PUSH, extent k with base k * 256 and length 255.
#. After the last push, wait until STATUS.free_empty reads 1, so that every
   extent has been granted.

The dispatch grants extents round robin from slice 0 after reset to slices
that hold fewer than two, so slice s receives extents s, s + 4, s + 8 and so
on, in that order. The model uses exactly this assignment, and its pointers
are the next free pointer of the line's slice. Page n of a set is sent with
s_axis_tuser = n (record base n * 8 KB) and with tlast on beat 127 only, so
the header flags are 0.

3 File formats
--------------

The beat, record and store files hold one 256-bit value a line as 64 hex
digits, bit 255 first. Byte 0 of a beat is bits [7:0]. The meta file holds
one 32-bit value a line as 8 hex digits. Every file can be read with
``$readmemh`` and carries no comments. The files of a set NAME are listed
below.

=====================  ========================================================
File                   Content
=====================  ========================================================
``NAME.beats.hex``     Stream beats, 128 a page, pages back to back
``NAME.record.hex``    145 beats a page: header, 16 descriptor beats (line i
                       at bytes 8 * (i mod 4) of beat i / 4), 128 beats of data
                       area padded with zero bytes to 4096 bytes
``NAME.meta.hex``      Line 0 pages, line 1 exact (1) or reconstruct only (0),
                       line 2 extents to push
``NAME.store.hex``     Shared-store writes in issue order, 3 lines each:
                       pointer in bits [23:0], then beat 0 and beat 1
=====================  ========================================================

The data area beats of a record past the last row that holds data are not
written by the engine. They are zero in the file, so they compare only
against memory that was cleared. The store file of a set marked reconstruct
only is the model's and is not compared.

4 Exact match
-------------

A record of a set marked exact must equal the file bit for bit, and so must
the sequence of shared-store writes. The engine looks lines up in arrival
order and inserts a missing line at its lookup, but it finishes hits and
collisions later, and it never replaces a pinned way. The model finishes
every line before it looks at the next. The two give the same outcome for
every line of a bucket when one of these rules holds for the bucket:

* Rule A. In the model no miss and no collision replacement in the bucket
  finds all four ways in use, and no lookup finds two ways with its tag. An
  empty way is never pinned, and the rank order of the empty ways changes only
  when one of them is filled, so the engine and the model pick the same empty
  victim. A hit then matches a single way. Whether it is taken as a waiter of
  the owner (the insert write is still outstanding) or by a remote compare, it
  is a duplicate of that way's pointer. Hits may update the row out of stream
  order, which changes only ranks, and no later decision in the bucket reads
  them.
* Rule B. Any two lines of the bucket are at least 64 lines of their slice
  apart. A slice has 64 staging slots, taken and returned in circular order,
  so line n + 64 of a slice is not sent before line n has released its slot,
  which needs its result, the response to its shared-store write and the end
  of every compare against it. Every lookup in the bucket then finds the row
  exactly as the model left it, with no way pinned.

Pointers agree when the inserts of each slice happen in stream order. A miss
inserts at its lookup, in order, but a collision inserts after its compare,
so a set marked exact has no other insert among the 63 lines of the same
slice that follow a collision line. An exact set also never saturates a
count and never runs a slice out of pointers. The generator checks all of
this on the model's trace and stops when a set's mark disagrees with the
check. The rules that each set relies on are given below.

=============  ================================================================
Set            Reason
=============  ================================================================
workload       Rule A in every bucket
repeated       Rule A in every bucket
random         Rule A in every bucket
same_bucket    Rule B in buckets 0x11 and 0x12 (LRU replacement, one line every
               32 lines of slice 1 alternating between them), Rule A elsewhere
               (buckets 0x40 and 0x41 take lines back to back)
collision      Rule B in the buckets of the distant pairs (0x22 in slice 0 and
               0x31 in slice 2), Rule A in the buckets of the close pairs, and
               63 lines without an insert after each collision
pinned         Reconstruct only: eight tags share one bucket and follow each
               other closely, so a miss can find its victim, or all four ways,
               pinned
=============  ================================================================

5 Reconstruction
----------------

Every record, exact or not, must decode to its page. Zero lines are 64 zero
bytes and duplicates are read from the shared store at their pointer. Coded
and raw lines are decoded in page order with the page's dictionary, which is
cleared before the page's first unique line and learns the literal words of
raw lines too. The header counts must match the descriptor kinds and flags,
data_bytes must equal the sum of the lengths, and the offsets must follow each
other without gaps. ``tme_model.reconstruct_page`` performs these checks.

6 Count saturation
------------------

No file covers the count limit, because it needs more than 65,535 lines. After
a core reset a stream of copies of one non-zero line L gives the following:

* Copy 1 misses and is inserted with count 1.
* Copies 2 to 65,535 are duplicates of that pointer (65,534 duplicates), and
  copy 65,535 brings the count to 65,535.
* Copy 65,536 (line 63 of page 1,023) and every later copy are unique and not
  inserted: kind 2 (3 if L codes to more than 64 bytes), inserted 0,
  collision 0, pointer 0, with offset and length from the coder. The way stays
  at 65,535.

Page 1,023 therefore holds 63 duplicates and one coded line, and page 1,024
holds 64 coded lines, of which the first carries L's literals and the rest use
the dictionary. The engine applies updates in the order in which compares
finish, which can differ from stream order for copies in flight together, so
the testbench checks the totals (65,534 duplicates in all, one insert) and
that every copy is either a duplicate of the first pointer or unique and not
inserted. In the ECO 1 revision the limit is 4,095 and copy 4,096 (line 63 of
page 63) is the first unique copy.

7 Generators
------------

Every file in this folder is written by ``{generator}`` (run
``python3 {generator}``), which uses ``model/tme_model.py``:

{generated}
"""


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    body = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    body += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    body.append(rule)
    return "\n".join(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    out_dir = arguments.out
    out_dir.mkdir(parents=True, exist_ok=True)

    rows = []
    files = ["README.rst"]
    for name, builder, intended, seed, description in SETS:
        pages = builder(random.Random(seed))
        engine, records = run_set(pages)
        results = [r for record in records for r in record.lines]
        faults = exactness_faults(results)
        if (not faults) != intended:
            detail = "\n  ".join(faults[:10]) if faults else "no fault found"
            sys.exit(f"{name}: marked {'exact' if intended else 'reconstruct only'}"
                     f" but the check disagrees:\n  {detail}")
        write_set(out_dir, name, pages, engine, records, intended)

        sums = totals(records)
        rows.append((name, len(pages), int(intended), sums["zero_lines"],
                     sums["duplicate_lines"], sums["coded_lines"], sums["raw_lines"],
                     sums["inserted_lines"], sums["collision_lines"], description))
        files += [f"{name}.{kind}.hex" for kind in ("beats", "record", "meta", "store")]
        print(f"{name:12s} pages {len(pages):2d} exact {int(intended)} "
              + " ".join(f"{k.split('_')[0]} {v}" for k, v in sums.items())
              + (f" ({len(faults)} exactness faults)" if faults else ""))

    counts = rst_table(("Set", "Pages", "Exact", "Zero", "Dup", "Coded", "Raw",
                        "Ins", "Coll"), [row[:9] for row in rows])
    described = "\n".join(row[0] + "\n" + textwrap.fill(row[9], 79, initial_indent="  ",
                                                        subsequent_indent="  ")
                          for row in rows)
    generated = rst_table(("File", "Generator"), [(f"``{f}``", GENERATOR) for f in files])
    readme = README_HEAD.format(generator=GENERATOR, table=counts + "\n\n" + described,
                                generated=generated)
    (out_dir / "README.rst").write_text(readme)


if __name__ == "__main__":
    main()
