import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import mcr_model as mcr  # noqa: E402

CASES = ROOT / "tests" / "cases"


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return value


def expand(tags):
    names = []
    for tag in tags:
        if ".." in tag:
            first, last = tag.split("..")
            prefix = first.rstrip("0123456789")
            start = int(first[len(prefix):])
            stop = int(last[len(prefix):])
            names.extend(f"{prefix}{i}" for i in range(start, stop + 1))
        else:
            names.append(tag)
    return names


def compare(label, seen, wanted, misses):
    if seen != wanted:
        misses.append(f"{label}: model gives {seen}, case expects {wanted}")


def check_state(unit, expect, misses, where, strict):
    for key in ["ingress"] + [f"block{b}" for b in range(mcr.BLOCKS)]:
        if key == "ingress":
            counters = unit.counters
        else:
            counters = unit.blocks[int(key[5:])].counters
        wanted = expect.get(key, {})
        for name in wanted:
            if name not in counters:
                misses.append(f"{where}: unknown counter {key}.{name}")
        for name, value in counters.items():
            if name in wanted:
                compare(f"{where} {key}.{name}", value, wanted[name], misses)
            elif strict:
                compare(f"{where} {key}.{name}", value, 0, misses)

    if "outstanding" in expect or strict:
        compare(f"{where} outstanding", unit.outstanding, expect.get("outstanding", [0] * mcr.BLOCKS), misses)
    if "free_handles" in expect or strict:
        free = [len(block.free) for block in unit.blocks]
        compare(f"{where} free handles", free, expect.get("free_handles", [mcr.HANDLES] * mcr.BLOCKS), misses)
    if "gt_drain" in expect:
        compare(f"{where} GT_DRAIN", unit.gt_drain(), expect["gt_drain"], misses)


def check_deliveries(unit, case, sent_data, misses):
    expect = case["expect"]
    wanted = {}
    for key, tags in expect.get("deliveries", {}).items():
        block, link = (int(part) for part in key.split("."))
        wanted[(block, link)] = expand(tags)
    for place in sorted(set(wanted) | set(unit.deliveries)):
        seen = [copy.tag for copy in unit.deliveries.get(place, [])]
        compare(f"copies on {place[0]}.{place[1]}", seen, wanted.get(place, []), misses)

    marked = expect.get("marked", {})
    for copies in unit.deliveries.values():
        for copy in copies:
            original = list(sent_data[copy.tag])
            if copy.tag in marked:
                beat = marked[copy.tag]["beat"]
                original[beat] ^= number(marked[copy.tag]["flip"])
            compare(f"mark of {copy!r}", copy.marked, copy.tag in marked, misses)
            if copy.beats != original:
                misses.append(f"data of {copy!r} differs from the cell sent")


def run_case(case):
    unit = mcr.Unit(case.get("queue_depth", mcr.QUEUE_DEPTH))
    misses = []
    sent_data = {}

    for number_of_step, step in enumerate(case["steps"]):
        where = f"step {number_of_step} ({step['op']})"
        op = step["op"]

        if op == "subset":
            response = unit.program_subset(step["block"], step["index"], step["links"])
            compare(where, response, "OKAY", misses)

        elif op == "group":
            responses = unit.program_group(step["group"], step["bitmap"], step["subsets"])
            compare(where, responses, ("OKAY", "OKAY"), misses)

        elif op in ("cell", "cells"):
            if op == "cell":
                tags = [step["tag"]]
            else:
                tags = [f"{step['prefix']}{i}" for i in range(step["count"])]
            for tag in tags:
                beats = mcr.payload(tag, step["group"])
                sent_data[tag] = beats
                compare(f"{where} beats taken for {tag}", unit.send_cell(step["group"], tag, beats), 4, misses)

        elif op == "beats":
            tag = step["tag"]
            beats = mcr.payload(tag, step["group"])
            sent_data[tag] = beats
            for index, frame in enumerate(step["frame"]):
                data = beats[index % mcr.BEATS]
                side = mcr.sideband(
                    data,
                    sop=frame.get("sop", 0),
                    eop=frame.get("eop", 0),
                    rx_error=frame.get("rx_error", 0),
                    reserved=frame.get("reserved", 0),
                    parity_flip=frame.get("parity_flip", 0),
                )
                compare(f"{where} beat {index} of {tag} taken", unit.receive_beat(data, side, tag), True, misses)

        elif op == "ready":
            links = range(mcr.LINKS) if step["links"] == "all" else step["links"]
            unit.set_ready(step["block"], links, step["value"])

        elif op == "egress":
            unit.run_egress()

        elif op == "write":
            response = unit.write(number(step["address"]), number(step["data"]), step.get("strobe", 15))
            compare(where, response, step.get("response", "OKAY"), misses)

        elif op == "read":
            response, data = unit.read(number(step["address"]))
            compare(f"{where} response", response, step.get("response", "OKAY"), misses)
            if "data" in step:
                compare(f"{where} data", data, number(step["data"]), misses)

        elif op == "reset_core":
            unit.reset_core()

        elif op == "reset_axi":
            unit.reset_axi()

        elif op == "check":
            check_state(unit, step, misses, where, strict=False)

        else:
            raise ValueError(f"unknown step {op}")

    check_state(unit, case["expect"], misses, "end", strict=True)
    check_deliveries(unit, case, sent_data, misses)
    return misses


def load(path):
    with open(path) as handle:
        return json.load(handle)


good_cases = sorted(CASES.glob("*.json"))
bad_cases = sorted((CASES / "bad").glob("*.json"))


def test_cases_present():
    assert len(good_cases) >= 10
    assert bad_cases


@pytest.mark.parametrize("path", good_cases, ids=lambda p: p.stem)
def test_case(path):
    misses = run_case(load(path))
    assert not misses, "\n".join(misses)


@pytest.mark.parametrize("path", bad_cases, ids=lambda p: p.stem)
def test_wrong_expectation_is_caught(path):
    case = load(path)
    misses = run_case(case)
    assert misses
    for text in case["caught_by"]:
        assert any(text in miss for miss in misses), f"no miss mentions {text!r}: {misses}"


# the first seven are worked out by hand from the position rule, and the last
# was read from a simulation of the RTL encoder
SECDED_WORDS = [
    (64, 0x0, 0x0),
    (64, 0x1, 0x83_0000_0000_0000_0001),
    (64, 0x2, 0x85_0000_0000_0000_0002),
    (64, 0x8000_0000_0000_0000, 0xC7_8000_0000_0000_0000),
    (64, 0xFFFF_FFFF_FFFF_FFFF, 0xFF_FFFF_FFFF_FFFF_FFFF),
    (36, 0x1, (1 << 42) | (3 << 36) | 1),
    (32, 0xFFFF_FFFF, 0x18_FFFF_FFFF),
    (64, 0x1234_5678_9ABC_DEF0, 0x1E_1234_5678_9ABC_DEF0),
]


@pytest.mark.parametrize("width, data, code", SECDED_WORDS)
def test_secded_encode(width, data, code):
    assert mcr.secded_encode(data, width) == code
    assert mcr.secded_decode(code, width) == (data, False, False)


def test_secded_sizes():
    assert [mcr.hamming_bits(w) + w + 1 for w in (64, 36, 32)] == [72, 43, 39]
    assert [mcr.data_position(i) for i in range(5)] == [3, 5, 6, 7, 9]
    assert mcr.data_position(63) == 71


def test_secded_single_and_double():
    code = mcr.secded_encode(0x1234_5678_9ABC_DEF0, 64)
    for bit in (0, 7, 63, 64, 70, 71):
        assert mcr.secded_decode(code ^ (1 << bit), 64) == (0x1234_5678_9ABC_DEF0, True, False)
    for pair in ((0, 1), (0, 71), (64, 65), (3, 40)):
        flipped = code ^ (1 << pair[0]) ^ (1 << pair[1])
        _, corrected, uncorrectable = mcr.secded_decode(flipped, 64)
        assert (corrected, uncorrectable) == (False, True)
