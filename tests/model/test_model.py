# ============================================================================
# test_model.py
# Reference model tests and hand-worked cases
# ============================================================================

import json
import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tmu_model as tm

CASE_DIR = Path(os.environ.get("TMU_CASE_DIR", ROOT / "tests" / "cases"))
VECTOR_FILES = ("vectors_memory.hex", "vectors_requests.hex",
                "vectors_expected.hex", "vectors_counts.hex")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASE_KEYS     = {"name", "derivation", "frames", "decode", "requests"}
FRAME_KEYS    = {"frame_base", "width_tiles", "height_tiles", "tiles"}
TILE_KEYS     = {"tx", "ty", "offset", "payload", "luma", "cb", "cr", "widths"}
DECODE_KEYS   = {"frame", "tx", "ty", "address", "error", "bits", "pixels"}
REQUEST_KEYS  = {"frame", "u", "v", "chroma_x_mid", "chroma_y_mid", "nearest",
                 "expected", "lookups"}
EXPECTED_KEYS = {"y", "cb", "cr", "clamp", "error", "sample"}
LOOKUP_KEYS   = {"slice", "key", "tx", "ty", "y_present", "y_x", "y_y",
                 "c_present", "c_x", "c_y"}


def number(text):
    return int(text, 0) if isinstance(text, str) else text


def check_keys(item, allowed, where):
    unknown = set(item) - allowed
    if unknown:
        raise ValueError(f"{where}: unknown keys {sorted(unknown)}")


def plane(spec, size):
    check_keys(spec, {"fill", "columns", "rows", "pixels"}, "plane")
    if len(spec) != 1:
        raise ValueError("plane: exactly one of fill, columns, rows, pixels")
    if "fill" in spec:
        return [[spec["fill"]] * size for _ in range(size)]
    if "columns" in spec:
        values = spec["columns"]
        assert len(values) == size
        return [list(values) for _ in range(size)]
    if "rows" in spec:
        values = spec["rows"]
        assert len(values) == size
        return [[value] * size for value in values]
    rows = spec["pixels"]
    assert len(rows) == size and all(len(row) == size for row in rows)
    return [list(row) for row in rows]


def load_case(path):
    case = json.loads(path.read_text())
    check_keys(case, CASE_KEYS, path.name)
    for key in ("name", "derivation", "frames", "requests"):
        if key not in case:
            raise ValueError(f"{path.name}: missing {key}")
    for frame in case["frames"]:
        check_keys(frame, FRAME_KEYS, path.name)
        for tile in frame["tiles"]:
            check_keys(tile, TILE_KEYS, path.name)
    for entry in case.get("decode", []):
        check_keys(entry, DECODE_KEYS, path.name)
    for request in case["requests"]:
        check_keys(request, REQUEST_KEYS, path.name)
        check_keys(request["expected"], EXPECTED_KEYS, path.name)
        if set(request["expected"]) != EXPECTED_KEYS:
            raise ValueError(f"{path.name}: expected needs {sorted(EXPECTED_KEYS)}")
        for lookup in request.get("lookups", []):
            check_keys(lookup, LOOKUP_KEYS, path.name)
    return case


def build_memory(case):
    builder = tm.FrameBuilder()
    for frame in case["frames"]:
        frame_base = number(frame["frame_base"])
        for tile in frame["tiles"]:
            if "payload" in tile:
                payload = bytes.fromhex(tile["payload"])
            else:
                payload = tm.encode_tile(plane(tile["luma"], 16),
                                         plane(tile["cb"], 8),
                                         plane(tile["cr"], 8),
                                         widths=tile.get("widths"))
            builder.put_tile(frame_base, frame["width_tiles"], tile["tx"], tile["ty"],
                             number(tile["offset"]), payload)
    return builder.memory


def case_request(case, entry):
    frame = case["frames"][entry["frame"]]
    return tm.Request(entry["u"], entry["v"], frame["width_tiles"], frame["height_tiles"],
                      number(frame["frame_base"]), entry.get("chroma_x_mid", 0),
                      entry.get("chroma_y_mid", 0), entry.get("nearest", 0))


CASE_PATHS = sorted(CASE_DIR.glob("*.json"))


def test_cases_present():
    assert len(CASE_PATHS) >= 12, f"hand-worked cases missing in {CASE_DIR}"


@pytest.mark.parametrize("path", CASE_PATHS, ids=[path.stem for path in CASE_PATHS])
def test_case(path):
    case = load_case(path)
    assert case["name"] == path.stem
    memory = build_memory(case)

    # Decoded tiles
    for entry in case.get("decode", []):
        frame = case["frames"][entry["frame"]]
        request = tm.Request(0, 0, frame["width_tiles"], frame["height_tiles"],
                             number(frame["frame_base"]))
        address = tm.payload_address(memory, request, entry["tx"], entry["ty"])
        assert address == number(entry["address"])
        tile = tm.decode_tile(memory, address)
        assert tile.error == entry["error"]
        assert tile.bits == entry["bits"]
        for plane_name, x, y, value in entry["pixels"]:
            pixels = {"y": tile.luma, "cb": tile.cb, "cr": tile.cr}[plane_name]
            assert pixels[y][x] == value, f"{plane_name} ({x},{y})"

    # Samples and lookups
    sampler = tm.Sampler(memory)
    for index, entry in enumerate(case["requests"]):
        request = case_request(case, entry)
        expected = entry["expected"]
        result = sampler.sample(request)
        packed = (expected["y"] | expected["cb"] << 10 | expected["cr"] << 20
                  | int(expected["clamp"]) << 30 | int(expected["error"]) << 31)
        assert packed == number(expected["sample"]), f"request {index}: case fields disagree"
        assert (result.y, result.cb, result.cr) == (expected["y"], expected["cb"], expected["cr"]), \
            f"request {index}"
        assert result.clamp == expected["clamp"], f"request {index}"
        assert result.error == expected["error"], f"request {index}"
        assert result.word == number(expected["sample"]), f"request {index}"
        assert tm.Request.unpack(request.pack()) == request

        if "lookups" in entry:
            model_lookups = {lookup.slice: lookup for lookup in tm.lookups(request)}
            assert sorted(model_lookups) == sorted(item["slice"] for item in entry["lookups"])
            for item in entry["lookups"]:
                lookup = model_lookups[item["slice"]]
                assert lookup.key == number(item["key"])
                assert (lookup.tx, lookup.ty) == (item["tx"], item["ty"])
                assert lookup.y_present == item["y_present"]
                assert lookup.c_present == item["c_present"]
                if lookup.y_present:
                    assert (lookup.y_x, lookup.y_y) == (item["y_x"], item["y_y"])
                if lookup.c_present:
                    assert (lookup.c_x, lookup.c_y) == (item["c_x"], item["c_y"])


def test_case_loader_rejects_unknown_key(tmp_path):
    path = tmp_path / "bad.json"
    path.write_text(json.dumps({"name": "bad", "derivation": [], "frames": [],
                                "requests": [], "comment": "x"}))
    with pytest.raises(ValueError):
        load_case(path)


# ----------------------------------------------------------------------------
# Model properties
# ----------------------------------------------------------------------------

def random_request(generator, frame_base=None):
    width_tiles = generator.randrange(256)
    height_tiles = generator.randrange(256)
    return tm.Request(u=generator.randrange(-1 << 20, 1 << 20),
                      v=generator.randrange(-1 << 20, 1 << 20),
                      width_tiles=width_tiles,
                      height_tiles=height_tiles,
                      frame_base=generator.randrange(1 << 35) if frame_base is None else frame_base,
                      chroma_x_mid=generator.randrange(2),
                      chroma_y_mid=generator.randrange(2),
                      nearest=generator.randrange(2))


def near_edge_request(generator):
    width_tiles = generator.randrange(4)
    height_tiles = generator.randrange(4)
    width = 16 * (width_tiles + 1)
    height = 16 * (height_tiles + 1)
    return tm.Request(u=generator.randrange(-512, 256 * width + 512),
                      v=generator.randrange(-512, 256 * height + 512),
                      width_tiles=width_tiles,
                      height_tiles=height_tiles,
                      frame_base=0x40,
                      chroma_x_mid=generator.randrange(2),
                      chroma_y_mid=generator.randrange(2),
                      nearest=generator.randrange(2))


def test_request_pack_round_trip():
    generator = random.Random(1)
    for _ in range(2000):
        request = random_request(generator)
        word = request.pack()
        assert word >> 96 == 0
        assert tm.Request.unpack(word) == request


def test_request_field_positions():
    request = tm.Request(u=-1, v=0, width_tiles=0, height_tiles=0, frame_base=0)
    assert request.pack() == (1 << 21) - 1
    assert tm.Request(0, -1, 0, 0, 0).pack() == ((1 << 21) - 1) << 21
    assert tm.Request(0, 0, 0xFF, 0, 0).pack() == 0xFF << 42
    assert tm.Request(0, 0, 0, 0xFF, 0).pack() == 0xFF << 50
    assert tm.Request(0, 0, 0, 0, (1 << 35) - 1).pack() == ((1 << 35) - 1) << 58
    assert tm.Request(0, 0, 0, 0, 0, 1, 0, 0).pack() == 1 << 93
    assert tm.Request(0, 0, 0, 0, 0, 0, 1, 0).pack() == 1 << 94
    assert tm.Request(0, 0, 0, 0, 0, 0, 0, 1).pack() == 1 << 95


def test_footprint_needs_one_tile_per_slice():
    generator = random.Random(2)
    for _ in range(20000):
        request = random_request(generator) if generator.random() < 0.5 else near_edge_request(generator)
        area = tm.footprint(request)
        for values in (area.tile_columns(), area.tile_rows()):
            assert 1 <= len(values) <= 2
            assert values == list(range(values[0], values[0] + len(values)))
        slices = [lookup.slice for lookup in tm.lookups(request)]
        assert len(slices) == len(set(slices))
        for axis, size in ((area.luma_x, request.width), (area.luma_y, request.height),
                           (area.chroma_x, request.width // 2), (area.chroma_y, request.height // 2)):
            assert 0 <= axis.first < size and 0 <= axis.second < size
            assert axis.fraction == 0 or axis.second == axis.first + 1


def test_present_positions_fit_ports():
    generator = random.Random(3)
    for _ in range(20000):
        request = near_edge_request(generator)
        lookups = tm.lookups(request)
        assert any(lookup.y_present for lookup in lookups)
        assert any(lookup.c_present for lookup in lookups)
        for lookup in lookups:
            if lookup.y_present:
                assert -1 <= lookup.y_x <= 15 and -1 <= lookup.y_y <= 15
            if lookup.c_present:
                assert -1 <= lookup.c_x <= 7 and -1 <= lookup.c_y <= 7


def test_key_is_header_word_address():
    request = tm.Request(0, 0, 7, 2, 0x1000)
    assert tm.tile_key(request, 0, 2) == 0x8010
    assert tm.header_address(tm.tile_key(request, 0, 2)) == 0x1000 * 32 + 4 * 16
    wrap = tm.Request(0, 0, 255, 255, (1 << 35) - 1)
    assert tm.tile_key(wrap, 255, 255) == ((1 << 35) - 1) * 8 + 65535 - (1 << 38)


def test_filter_range_and_nearest():
    assert tm.bilinear(255, 255, 255, 255, 255, 255) == 1020
    assert tm.bilinear(255, 255, 255, 255, 0, 0) == 1020
    generator = random.Random(4)
    for _ in range(5000):
        pixels = [generator.randrange(256) for _ in range(4)]
        assert tm.bilinear(*pixels, 0, 0) == pixels[0] << 2
        value = tm.bilinear(*pixels, generator.randrange(256), generator.randrange(256))
        assert 4 * min(pixels) <= value <= 4 * max(pixels)


def test_encode_decode_round_trip():
    generator = random.Random(5)
    for _ in range(200):
        spread = 1 << generator.randrange(9)
        luma = [[generator.randrange(spread) for _ in range(16)] for _ in range(16)]
        cb = [[generator.randrange(spread) for _ in range(8)] for _ in range(8)]
        cr = [[(100 + generator.randrange(spread)) & 0xFF for _ in range(8)] for _ in range(8)]
        payload = tm.encode_tile(luma, cb, cr)
        assert len(payload) * 8 <= tm.MAX_TILE_BITS
        memory = tm.Memory()
        address = generator.randrange(1 << 40)
        memory.write(address, payload)
        tile = tm.decode_tile(memory, address)
        assert (tile.luma, tile.cb, tile.cr, tile.error) == (luma, cb, cr, False)
        assert (tile.bits + 7) // 8 == len(payload)


def test_format_error_widths():
    luma, cb, cr = tm.flat_tile(1, 2, 3)
    for width in range(9, 16):
        widths = [None] * 24
        widths[23] = width
        tile = tm.decode_payload(int.from_bytes(tm.encode_tile(luma, cb, cr, widths), "little"))
        assert tile.error
        assert tile.bits == 23 * 12 + 12 + 128
        assert (tile.luma, tile.cb, tile.cr) == (luma, cb, cr)


def test_tag_stores_replace_first_in_first_out():
    tags = tm.TagStores()
    requests = [tm.Request(256 * (32 * index + 4), 256 * 4, 127, 0, 0x100) for index in range(17)]
    for request in requests:
        assert tags.access(request)
    assert tags.fills == 17 and tags.replays == 17
    assert not tags.access(requests[16])
    assert tags.access(requests[0])
    assert not tags.access(requests[2])
    assert tags.access(requests[1])


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_vectors.py")
    words = []
    for line in lines[1:]:
        if line.startswith("//"):
            continue
        words.append(int(line, 16))
    return words


def test_vectors_are_current():
    output = ROOT / "build" / "model" / "vectors"
    subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), "--output", str(output)],
                   check=True, capture_output=True)
    for name in VECTOR_FILES:
        assert (output / name).read_bytes() == (CASE_DIR / name).read_bytes(), \
            f"{name} is stale, rerun model/make_vectors.py"


def test_vectors_replay():
    memory_words = read_hex(CASE_DIR / "vectors_memory.hex")
    requests = read_hex(CASE_DIR / "vectors_requests.hex")
    expected = read_hex(CASE_DIR / "vectors_expected.hex")
    counts = read_hex(CASE_DIR / "vectors_counts.hex")
    assert len(memory_words) == 2 * counts[0]
    assert len(requests) == len(expected) == counts[1]
    assert counts[1] <= 2000
    size = sum((CASE_DIR / name).stat().st_size for name in VECTOR_FILES)
    assert size <= 64 * 1024

    memory = tm.Memory()
    for address, value in zip(memory_words[0::2], memory_words[1::2]):
        assert address & 31 == 0 and address >> 40 == 0
        memory.set_line_value(address // 32, value)

    sampler = tm.Sampler(memory)
    tags = tm.TagStores()
    for index, (word, sample_word) in enumerate(zip(requests, expected)):
        request = tm.Request.unpack(word)
        assert sampler.sample(request).word == sample_word, f"request {index}"
        tags.access(request)
        for lookup in tm.lookups(request):
            address = tm.payload_address(memory, request, lookup.tx, lookup.ty)
            tile = sampler.tile(request, lookup.tx, lookup.ty)
            last_line = (address + (tile.bits - 1) // 8) // 32
            for line in range(address // 32, last_line + tm.OVERRUN_LINES + 1):
                assert line % (1 << 35) in memory.lines, f"request {index}: line {line:x} not in image"
            assert tm.header_address(lookup.key) // 32 in memory.lines

    assert counts[2:] == [tags.fills, tags.replays, int(sampler.format_error)]
    assert tags.evictions > 0
    assert any(sample >> 31 for sample in expected)
    assert any(sample >> 30 & 1 for sample in expected)
