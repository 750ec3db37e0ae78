import copy
import json
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "model")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_tables
import wms_model as model
from av1_tables import DIV_LUT, WARPED_FILTERS


def load(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


def pattern(spec, rows, cols):
    alternate = spec.get("row_alternate", 0)
    return [[(spec["base"] + spec["row_step"] * r + spec["col_step"] * c + alternate * (r % 2)) % 256
             for c in range(cols)] for r in range(rows)]


def make_job(fields, tag=0):
    job = {"x": fields["x"], "y": fields["y"], "wcode": fields["wcode"], "hcode": fields["hcode"],
           "mvx": fields["mvx"], "mvy": fields["mvy"], "tag": tag,
           "pairs": [tuple(pair) for pair in fields.get("pairs", [])]}
    job["w"] = 8 << job["wcode"]
    job["h"] = 8 << job["hcode"]
    job["npairs"] = len(job["pairs"])
    job["malformed"] = False
    return job


def case_id(case):
    return case.get("name", str(case.get("d")))


# constant tables
def test_warped_filter_table():
    assert gen_tables.check_warped_filters(WARPED_FILTERS) == []


def test_div_lut_table():
    assert gen_tables.check_div_lut(DIV_LUT) == []


def test_corrupted_tables_are_detected():
    filters = copy.deepcopy(WARPED_FILTERS)
    filters[100][3] += 1
    assert gen_tables.check_warped_filters(filters) == ["warped filter row 100 sums to 129"]
    assert gen_tables.check_warped_filters(filters[:192]) != []

    lut = list(DIV_LUT)
    lut[40], lut[41] = lut[41], lut[40]
    assert gen_tables.check_div_lut(lut) == ["divisor table not decreasing at entry 41"]


def test_generated_rtl_matches_tables():
    with open(os.path.join(ROOT, "rtl", "wms_warp_coef.sv")) as handle:
        coef = handle.read()
    with open(os.path.join(ROOT, "rtl", "wms_div_lut.sv")) as handle:
        lut = handle.read()
    assert coef == gen_tables.warp_coef_text(WARPED_FILTERS)
    assert lut == gen_tables.div_lut_text(DIV_LUT)

    entries = dict(re.findall(r"8'd(\d+): taps = 64'h([0-9a-f]{16});", coef))
    assert len(entries) == 193
    for index, row in enumerate(WARPED_FILTERS):
        packed = int(entries[str(index)], 16)
        assert [model.to_signed(packed >> (8 * k), 8) for k in range(8)] == row


# arithmetic helpers
def test_rounding():
    assert model.round2(5, 1) == 3
    assert model.round2(-3, 1) == -1
    assert model.round2(7, 0) == 7
    assert model.round2_signed(-3, 1) == -2
    assert model.round2_signed(-32, 6) == -1
    assert model.round2_signed(-31, 6) == 0
    assert model.floor_log2(1) == 0
    assert model.floor_log2(73727) == 16


@pytest.mark.parametrize("case", load("resolve_divisor.json")["cases"], ids=case_id)
def test_resolve_divisor(case):
    assert model.resolve_divisor(case["d"]) == (case["div_shift"], case["div_factor"])


# fit and setup
@pytest.mark.parametrize("case", load("fit.json")["cases"], ids=case_id)
def test_fit(case):
    result = model.fit(make_job(case["job"]))
    assert result["sums"] == case["sums"]
    assert result["det"] == case["det"]
    assert result["no_fit"] == case["no_fit"]
    assert [result[name] for name in ("p2", "p3", "p4", "p5")] == [case[name] for name in ("p2", "p3", "p4", "p5")]


@pytest.mark.parametrize("case", load("setup.json")["cases"], ids=case_id)
def test_setup(case):
    result = model.setup(make_job(case["job"]), *case["params"])
    for name in ("p0", "p1", "in_range", "valid", "alpha", "beta", "gamma", "delta"):
        if name in case:
            assert result[name] == case[name], name


# block warp
@pytest.mark.parametrize("case", load("subblock.json")["cases"], ids=case_id)
def test_warp_subblock(case):
    job = make_job(case["job"])
    warp = model.setup(job, *case["params"])
    assert warp["valid"]
    warp["p0"] += case.get("p0_offset", 0)
    warp["p1"] += case.get("p1_offset", 0)
    tile = pattern(case["tile"], 128, 128)
    tile_x, tile_y = model.tile_origin(job)
    i8, j8 = case["subblock"]
    pred, clamped = model.warp_subblock(tile, tile_x, tile_y, warp, job["x"] + 8 * j8 + 4, job["y"] + 8 * i8 + 4)
    assert pred == pattern(case["pred"], 8, 8)
    assert clamped == case["clamped"]


# whole jobs
@pytest.mark.parametrize("case", load("jobs.json")["cases"], ids=case_id)
def test_job(case):
    fields = case["job"]
    beats = model.encode_job(fields["x"], fields["y"], fields["wcode"], fields["hcode"], fields["tag"],
                             fields["mvx"], fields["mvy"], [tuple(pair) for pair in fields["pairs"]])
    w = 8 << fields["wcode"]
    h = 8 << fields["hcode"]
    tile = pattern(case["tile"], 128, 128)
    src = pattern(case["src"], h, w)
    if "start" in case:
        trace = model.search(make_job(fields, fields["tag"]), case["start"], tile, src, case["steps"], case["init_step"])
    else:
        trace = model.trace_job(beats, tile, src, case["steps"], case["init_step"])
        assert trace["result"] == model.run_job(beats, tile, src, case["steps"], case["init_step"])
    assert model.decode_result(trace["result"]) == dict(case["result"], zero_bits=0)
    issued = [[entry["id"], entry["level"], entry["valid"], entry["sse"]] for entry in trace["candidates"]]
    assert issued == case["candidates"]


# framing
def test_job_beats():
    case = load("framing.json")["job"]
    fields = case["fields"]
    pairs = [tuple(pair) for pair in fields["pairs"]]
    beats = model.encode_job(fields["x"], fields["y"], fields["wcode"], fields["hcode"], fields["tag"],
                             fields["mvx"], fields["mvy"], pairs)
    assert beats == [(int(data, 16), last) for data, last in case["beats"]]
    job = model.decode_job(beats)
    assert not job["malformed"]
    assert job["pairs"] == pairs
    for name in ("x", "y", "wcode", "hcode", "tag", "mvx", "mvy"):
        assert job[name] == fields[name], name

    reserved = [(beats[0][0] | 0xFF << 40, 0), (beats[1][0] | 0xFFFFFFFF << 32, 0)] + beats[2:]
    assert model.decode_job(reserved) == job


@pytest.mark.parametrize("case", load("framing.json")["malformed"], ids=case_id)
def test_malformed_job(case):
    data = load("framing.json")
    pairs = [(k, k, k, k) for k in range(max(case["pairs"], 0))]
    beats = model.encode_job(10, 20, 3, 3, data["malformed_tag"], 0, 0, pairs, npairs=case["npairs"])
    if case["pairs"] < 0:
        beats = [(beats[0][0], 1)]
    job = model.decode_job(beats)
    assert job["malformed"]
    assert (job["w"], job["h"]) == (64, 64)
    trace = model.trace_job(beats, None, None, 4, 64)
    assert trace["result"] == int(data["malformed_word"], 16)
    assert trace["candidates"] == []


def test_fill_beats():
    case = load("framing.json")["fill"]
    tile = pattern(case["tile"], 128, 128)
    beats = model.fill_from_tile(tile)
    assert len(beats) == 1024
    assert beats[case["beat"]] == int(case["data"], 16)
    assert model.tile_from_fill(beats) == tile


@pytest.mark.parametrize("case", load("framing.json")["source"], ids=lambda case: "%dx%d" % (case["w"], case["h"]))
def test_source_beats(case):
    src = pattern(case["src"], case["h"], case["w"])
    beats = model.load_from_src(src, case["w"], case["h"])
    assert len(beats) == case["beats"]
    assert beats[case["beat"]] == int(case["data"], 16)
    assert model.src_from_load(beats, case["w"], case["h"]) == src


# framing flags of revision 2
@pytest.mark.parametrize("case", load("flags.json")["streams"], ids=case_id)
def test_stream_error(case):
    if "beats" in case:
        assert model.tile_error(case["lasts"]) == case["error"]
    else:
        assert model.source_error(case["lasts"], case["w"], case["h"]) == case["error"]


@pytest.mark.parametrize("case", load("flags.json")["sequences"], ids=case_id)
def test_flag_sequence(case):
    flags = model.FramingFlags()
    taken = 0
    for event in case["events"]:
        kind = event[0]
        if kind == "fill":
            for index in range(model.FILL_BEATS):
                flags.fill_beat(event[1], index, index in event[2])
        elif kind == "load":
            final = model.source_beats(event[1], event[2]) - 1
            for index in range(final + 1):
                flags.source_beat(index, final, index in event[3])
        elif kind == "release":
            flags.release(event[1])
        elif kind == "source_release":
            flags.source_release()
        elif kind == "reset":
            flags.reset()
        else:
            assert flags.take(event[1]) == (event[2], event[3])
            taken += 1
    assert taken > 0


def test_flags_in_result():
    case = load("flags.json")["malformed"]
    beats = [(case["tag"] << 48 | 9 << 36, 1)]
    word = model.run_job(beats, None, None, 4, 64, case["tile_error"], case["source_error"])
    assert word == int(case["word"], 16)
    assert model.run_job(beats, None, None, 4, 64) == int(load("framing.json")["malformed_word"], 16)
    fields = model.decode_result(word, revision=2)
    assert (fields["tile_error"], fields["source_error"], fields["zero_bits"]) == (True, True, 0)
    assert "tile_error" not in model.decode_result(word)


def test_id():
    for revision, value in load("flags.json")["id"].items():
        assert model.id_value(int(revision)) == int(value, 16)
    assert model.id_value() == 0x574D5301
