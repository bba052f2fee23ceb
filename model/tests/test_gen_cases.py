import re

import pytest

from model import gen_cases
from model import tlp as t

BEAT = re.compile(r"^beat ([0-9a-f]{32})(?: ([0-9a-f]{32}))?$")
ALL_ONES = (1 << 128) - 1


class FormatError(Exception):
    pass


def parse_cases(text):
    """Cases of a case file as dictionaries, checked against the case format."""
    lines = text.splitlines()
    if not lines or lines[0] != gen_cases.HEADER:
        raise FormatError("first line is not the generated header")
    cases = []
    current = None
    index = 1
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line or line.startswith("#"):
            continue
        words = line.split(" ")
        if words[0] == "case":
            if current is not None or len(words) != 2:
                raise FormatError(f"bad case line: {line}")
            current = {"name": words[1], "credits": [], "steps": []}
            continue
        if current is None:
            raise FormatError(f"line outside a case: {line}")
        if words[0] == "credit":
            if current["steps"] or len(words) != 5:
                raise FormatError(f"credit line not directly after case: {line}")
            current["credits"].append(tuple(int(word) for word in words[1:]))
        elif words[0] in ("send", "expect"):
            if len(words) != (4 if words[0] == "send" else 5):
                raise FormatError(f"bad {words[0]} line: {line}")
            numbers = [int(word) for word in words[1:]]
            if words[0] == "send":
                numbers.insert(1, None)
            first, second, count, flag = numbers
            beats = []
            masks = []
            for _ in range(count):
                if index >= len(lines):
                    raise FormatError("file ends inside a TLP")
                match = BEAT.match(lines[index])
                if not match:
                    raise FormatError(f"bad beat line: {lines[index]}")
                if match.group(2) and words[0] == "send":
                    raise FormatError("mask on a sent beat")
                beats.append(int(match.group(1), 16))
                masks.append(int(match.group(2), 16) if match.group(2) else ALL_ONES)
                index += 1
            current["steps"].append((words[0], first, second, flag, beats, masks))
        elif words[0] == "drain" and len(words) == 1:
            current["steps"].append(("drain",))
        elif words[0] == "end" and len(words) == 1:
            cases.append(current)
            current = None
        else:
            raise FormatError(f"unknown line: {line}")
    if current is not None:
        raise FormatError("last case has no end")
    return cases


@pytest.fixture(scope="module")
def text():
    return gen_cases.generate()


@pytest.fixture(scope="module")
def cases(text):
    return parse_cases(text)


def test_committed_file_is_current(text):
    assert gen_cases.OUTPUT.read_text() == text


def test_check_option_fails_on_stale_file(tmp_path):
    stale = tmp_path / "model_cases.txt"
    assert gen_cases.main(["--check", "--output", str(stale)]) == 1
    assert gen_cases.main(["--output", str(stale)]) == 0
    assert gen_cases.main(["--check", "--output", str(stale)]) == 0
    stale.write_text(stale.read_text().replace("expect 1 0", "expect 2 0", 1))
    assert gen_cases.main(["--check", "--output", str(stale)]) == 1


@pytest.mark.parametrize("broken", [
    "case x\nend\n",
    gen_cases.HEADER + "\ncase x\nsend 0 2 0\nbeat " + "0" * 32 + "\nend\n",
    gen_cases.HEADER + "\ncase x\nsend 0 1 0\nbeat " + "0" * 31 + "\nend\n",
    gen_cases.HEADER + "\ncase x\nsend 0 1 0\nbeat " + "0" * 32 + "\ncredit 0 0 0 0\nend\n",
    gen_cases.HEADER + "\ncase x\nsend 0 1 0\nbeat " + "0" * 32 + " " + "f" * 32 + "\nend\n",
    gen_cases.HEADER + "\ncase x\ndrain\n",
])
def test_parser_rejects_broken_files(broken):
    with pytest.raises(FormatError):
        parse_cases(broken)


def test_case_names(cases):
    names = [case["name"] for case in cases]
    assert len(names) == len(set(names))
    for required in ("routing_memory_windows", "routing_prefetchable_windows", "routing_after_reset", "routing_id",
                     "routing_type1", "routing_messages", "unclassified_encodings", "config_registers_function0",
                     "config_registers_bridges", "config_unsupported", "config_captured_bus",
                     "broadcast_and_pme", "unroutable_counters"):
        assert required in names


def test_beat_counts_match_extent(cases):
    for case in cases:
        for step in case["steps"]:
            if step[0] in ("send", "expect"):
                assert t.Tlp.from_beats(step[4]).extent == len(step[4]), case["name"]


def test_sources_and_ports_in_range(cases):
    for case in cases:
        for step in case["steps"]:
            if step[0] == "send":
                assert step[1] in range(4) and step[3] in (0, 1)
            elif step[0] == "expect":
                assert step[1] in range(4) and step[2] in range(5) and step[3] in (0, 1, 2)


def test_forwarded_expects_are_sent_tlps(cases):
    # A forwarded TLP is its source's sent TLP, with at most DW0 bit 24 cleared.
    for case in cases:
        sent = {port: [] for port in range(4)}
        for step in case["steps"]:
            if step[0] == "send":
                sent[step[1]].append(step[4])
            elif step[0] == "expect" and step[2] < 4:
                beats, masks = step[4], step[5]
                assert all(mask == ALL_ONES for mask in masks)
                converted = [beats[0] | 1 << 24] + beats[1:]
                assert beats in sent[step[2]] or converted in sent[step[2]], case["name"]


def test_forwarded_order_follows_arrival(cases):
    for case in cases:
        positions = {}
        sends = 0
        last_seen = {}
        for step in case["steps"]:
            if step[0] == "send":
                positions.setdefault((step[1], tuple(step[4])), []).append(sends)
                sends += 1
            elif step[0] == "drain":
                last_seen = {}
            elif step[0] == "expect" and step[2] < 4:
                key = (step[2], tuple(step[4]))
                if key not in positions:
                    key = (step[2], tuple([step[4][0] | 1 << 24] + step[4][1:]))
                # Identical TLPs of one source are interchangeable, and a broadcast is one send
                # with three expects, so take the earliest send after the last one matched.
                group = (step[1], step[2])
                later = [position for position in positions[key] if position > last_seen.get(group, -1)]
                assert later, case["name"]
                last_seen[group] = later[0]


def test_configuration_unit_masks_only_unused_dws(cases):
    for case in cases:
        for step in case["steps"]:
            if step[0] == "expect" and step[2] == 4:
                reply = t.Tlp.from_beats(step[4])
                if reply.kind in t.COMPLETION_KINDS:
                    assert step[5][0] == (1 << 96) - 1, case["name"]
                    assert step[5][1:] == ([0xFFFFFFFF] if reply.has_data else []), case["name"]
                    assert reply.length_field in (0, 1)
                else:
                    assert all(mask == ALL_ONES for mask in step[5]), case["name"]


def case_named(cases, name):
    [case] = [case for case in cases if case["name"] == name]
    return case


def configuration_replies(case):
    """(request, reply) for every port 0 configuration request answered in the case."""
    pending = []
    pairs = []
    for step in case["steps"]:
        if step[0] == "send" and step[1] == 0:
            request = t.Tlp.from_beats(step[4])
            if request.kind in (t.Kind.CFGRD0, t.Kind.CFGWR0):
                pending.append(request)
        elif step[0] == "expect" and step[2] == 4:
            reply = t.Tlp.from_beats(step[4])
            requester = t.bits(reply.header[2], 31, 16)
            match = [request for request in pending if request.tag == reply.tag and requester == 0]
            if reply.kind in t.COMPLETION_KINDS and match:
                pending.remove(match[0])
                pairs.append((match[0], reply))
    return pairs


def register_values(case):
    return {(request.config_function, request.config_offset): reply.payload[0]
            for request, reply in configuration_replies(case) if reply.kind == t.Kind.CPLD}


def test_identifiers_read_as_default_zero(cases):
    seen = 0
    for case in cases:
        for request, reply in configuration_replies(case):
            if request.kind == t.Kind.CFGRD0 and request.config_offset == 0x00 and reply.kind == t.Kind.CPLD:
                assert reply.payload == (0x00000000,)
                seen += 1
    assert seen >= 4 * 12


def test_completer_bus_follows_last_type0_write(cases):
    # Each configuration unit TLP carries the Bus field of the last Type 0 write before it,
    # served or not, and reads never move it.
    checked = 0
    for case in cases:
        captured = 0
        for step in case["steps"]:
            if step[0] == "send" and step[1] == 0 and step[3] == 0:
                request = t.Tlp.from_beats(step[4])
                if request.kind == t.Kind.CFGWR0 and len(step[4]) <= 4:
                    captured = request.target_bus
            elif step[0] == "expect" and step[2] == 4:
                made = t.Tlp.from_beats(step[4])
                if made.kind in t.COMPLETION_KINDS:
                    assert t.bits(made.header[1], 31, 24) == captured, case["name"]
                else:
                    assert made.requester_id == captured << 8, case["name"]
                checked += 1
    assert checked > 1000


def test_unsupported_writes_move_captured_bus(cases):
    pairs = configuration_replies(case_named(cases, "config_captured_bus"))
    writes = [(request.target_bus, reply) for request, reply in pairs if request.kind == t.Kind.CFGWR0]
    assert [bus for bus, _ in writes] == [0x12, 0x56, 0x78, 0x9A, 0xDE, 0xFF, 0x00, 0x21]
    assert [reply.completion_status for _, reply in writes] == [0, 1, 1, 1, 0, 0, 0, 1]
    for bus, reply in writes:
        assert t.bits(reply.header[1], 31, 24) == bus
    assert t.bits(writes[-1][1].header[1], 23, 16) == 0   # function of port 0
    values = register_values(case_named(cases, "config_captured_bus"))
    assert values[(1, 0x18)] == 0x0000FF00
    assert values[(2, 0x18)] == 0x0000FF00
    assert values[(3, 0x18)] == 0x00090800   # the poisoned write is not applied


def test_routing_after_reset_sends_nothing_down(cases):
    case = case_named(cases, "routing_after_reset")
    forwarded = [step for step in case["steps"] if step[0] == "expect" and step[2] < 4]
    assert len(forwarded) == 3 * 9
    assert all(step[1] == 0 and step[2] in (1, 2, 3) for step in forwarded)
    values = register_values(case)
    for function in (1, 2, 3):
        assert values[(function, 0x18)] == 0x0000FF00
        assert values[(function, 0x20)] == 0x0000FFF0
        assert values[(function, 0x24)] == 0x0001FFF1
        assert values[(function, 0x28)] == 0xFFFFFFFF
        assert values[(function, 0x2C)] == 0x00000000
    # every TLP from port 0, and the Type 1 request from each downstream port
    assert values[(0, 0x40)] == 1 << 16 | 10
    assert values[(0, 0x44)] == 1 << 16 | 1
    unsupported = [step for step in case["steps"] if step[0] == "expect" and step[2] == 4
                   and t.Tlp.from_beats(step[4]).completion_status == t.STATUS_UNSUPPORTED]
    assert sorted(step[1] for step in unsupported) == [0, 0, 1, 2, 3]


@pytest.mark.parametrize("name, port01, port23", [
    # 3, 5, 8 and 13 unroutable TLPs from ports 0 to 3, plus one aborted posted and one aborted
    # non-posted TLP each, which are never counted
    ("unroutable_counters", 5 << 16 | 3, 13 << 16 | 8),
    # ports 1 to 3 forward routing 000; ports 2 and 3 send their own ID and address targets
    ("routing_messages", 6 << 16 | 10, 7 << 16 | 7),
    # twelve unclassified TLPs per port; the 33-beat one and the aborted one are not counted
    ("unclassified_encodings", 12 << 16 | 12, 12 << 16 | 12),
])
def test_counter_reads_expect_hand_counted_values(cases, name, port01, port23):
    values = register_values(case_named(cases, name))
    assert values[(0, 0x40)] == port01
    assert values[(0, 0x44)] == port23


def test_unroutable_counters_read_zero_in_bridge_functions(cases):
    values = register_values(case_named(cases, "unroutable_counters"))
    for function in (1, 2, 3):
        assert values[(function, 0x40)] == 0
        assert values[(function, 0x44)] == 0


def test_messages_forwarded_by_routing_field(cases):
    case = case_named(cases, "routing_messages")
    forwarded = {}
    for step in case["steps"]:
        if step[0] == "expect" and step[2] < 4:
            message = t.Tlp.from_beats(step[4])
            forwarded.setdefault((step[2], step[1]), []).append((message.message_routing, message.message_code))
    for source in (1, 2, 3):
        assert forwarded[(source, 0)] == [(0, 0x20), (0, 0x27), (0, 0x1B), (0, 0x7F)]
    assert (0, 0) not in forwarded


def test_generator_rejects_moving_bus_beside_other_configuration_tlps():
    writer = gen_cases.CaseWriter()
    writer.case("probe")
    writer.config_write(0, 0x3C, 0, bus=0x22)
    writer.drain()
    writer.config_write(0, 0x3C, 0, bus=0x22)
    writer.config_read(0, 0x08)
    writer.drain()
    writer.config_write(0, 0x3C, 0, bus=0x23)
    writer.config_read(0, 0x08)
    with pytest.raises(RuntimeError):
        writer.drain()


def test_every_register_read_and_written_in_every_function(cases):
    reads, writes = set(), set()
    for case in cases:
        for step in case["steps"]:
            if step[0] == "send" and step[1] == 0:
                request = t.Tlp.from_beats(step[4])
                key = (request.config_function, request.config_offset, request.first_byte_enables)
                if request.kind == t.Kind.CFGRD0:
                    reads.add(key[:2])
                elif request.kind == t.Kind.CFGWR0:
                    writes.add(key)
    for function in range(4):
        for offset in (0x00, 0x08, 0x18, 0x20, 0x24, 0x28, 0x2C, 0x40, 0x44):
            assert (function, offset) in reads
            for byte_enables in (0x0, 0x1, 0x2, 0x4, 0x8, 0xF):
                assert (function, offset, byte_enables) in writes


def test_unsupported_byte_counts_of_port_0(cases):
    case = case_named(cases, "unsupported_byte_counts")
    replies = [t.Tlp.from_beats(step[4]) for step in case["steps"]
               if step[0] == "expect" and step[1] == 0 and step[2] == 4]
    unsupported = [reply for reply in replies if reply.completion_status == t.STATUS_UNSUPPORTED]
    fields = [(reply.kind, reply.header[1] & 0xFFF, t.bits(reply.header[2], 6, 0)) for reply in unsupported]
    assert fields == [
        (t.Kind.CPL, 1, 0x34),
        (t.Kind.CPL, 1, 0x6A),
        (t.Kind.CPL, 1, 0x54),
        (t.Kind.CPL, 2, 0x79),
        (t.Kind.CPL, 256, 0x00),
        (t.Kind.CPL, 8, 0x0A),
        (t.Kind.CPL, 4090, 0x37),
        (t.Kind.CPL, 0, 0x68),
        (t.Kind.CPLLK, 6, 0x15),
        (t.Kind.CPLLK, 1, 0x7B),
        (t.Kind.CPL, 8, 0),
        (t.Kind.CPL, 4, 0),
        (t.Kind.CPL, 8, 0),
        (t.Kind.CPL, 16, 0),
        (t.Kind.CPL, 4, 0),
        (t.Kind.CPL, 4, 0),
    ]
