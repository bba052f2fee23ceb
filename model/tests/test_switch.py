import pytest

from model import tlp as t
from model.routing import BridgeRegisters
from model.switch import (
    COMPLETION_STREAM, MESSAGE_STREAM, Arrival, Departure, LinkLayerError, Switch, order_violations,
)


def configured():
    switch = Switch(0x5A01, 0x1D0F)
    switch.config.bridges[1] = BridgeRegisters(0x02, 0x04, 0x900, 0x90F, 0x4000, 0x400F)
    switch.config.bridges[2] = BridgeRegisters(0x05, 0x05, 0x920, 0x93F, 0x8000, 0x803F)
    switch.config.bridges[3] = BridgeRegisters(0x08, 0x0A, 0xA00, 0xA00, 0xC00, 0xC0F)
    switch.init_all_credits()
    return switch


def sent(switch, egress):
    return [departure.tlp for departure in switch.departures[egress]]


def test_forwarding_and_upstream_default():
    switch = configured()
    write = t.memory_request(0x9200_0000, write=True, length=16, td=1)
    read = t.memory_request(0x1234_0000, requester=0x0300)
    switch.receive(0, write)
    switch.receive(3, read)
    assert sent(switch, 2) == [write]
    assert sent(switch, 0) == [read]
    assert switch.released[3] == 1


def test_poisoned_passes_unchanged():
    switch = configured()
    write = t.memory_request(0xA000_0040, write=True, length=4, ep=1)
    switch.receive(1, write)
    assert sent(switch, 3) == [write]
    assert sent(switch, 3)[0].ep == 1


def test_type1_converted_only_at_secondary_bus():
    switch = configured()
    at_secondary = t.config_request(0x05, 0, 0, 0x00, type1=True, td=1)
    below_subordinate = t.config_request(0x09, 0, 0, 0x00, type1=True)
    switch.receive(0, at_secondary)
    switch.receive(0, below_subordinate)
    assert sent(switch, 2) == [at_secondary.to_type0()]
    assert sent(switch, 2)[0].dw0 == 0x04008001
    assert sent(switch, 3) == [below_subordinate]


def test_unroutable_posted_counted_and_dropped():
    switch = configured()
    switch.receive(0, t.memory_request(0x1000_0000, write=True))
    switch.receive(2, t.memory_request(0x9200_0000, write=True))
    switch.receive(2, t.message(t.ROUTE_BROADCAST, t.PME_TURN_OFF))
    assert all(not egress for egress in switch.departures)
    assert switch.config.read(0, 0x40) == 0x00000001
    assert switch.config.read(0, 0x44) == 0x00000002


def test_unroutable_non_posted_gets_unsupported_request():
    switch = configured()
    switch.config.captured_bus = 0x01
    read = t.memory_request(0x9000_0000, requester=0x0210, tag=9)
    switch.receive(1, read)
    [reply] = switch.departures[1]
    assert reply.stream == COMPLETION_STREAM
    assert reply.tlp.header[:3] == (0x0A000000, 0x01012004, 0x02100900)
    assert switch.config.read(0, 0x40) == 0x00010000
    assert switch.released[1] == 1


def test_unsupported_request_uses_completion_credits_of_source():
    switch = Switch(0, 0)
    switch.flow_control(2, t.POSTED, 0, 0, init=True)
    switch.flow_control(2, t.NON_POSTED, 0, 0, init=True)
    switch.flow_control(2, t.COMPLETION, 1, 0, init=True)
    switch.receive(2, t.raw(0x02000001, 0x0200000F, 0x10))
    assert len(switch.departures[2]) == 1
    switch.receive(2, t.raw(0x02000001, 0x0200010F, 0x10))
    assert len(switch.departures[2]) == 1
    assert switch.completion_holder is not None
    switch.flow_control(2, t.COMPLETION, 2, 0)
    assert len(switch.departures[2]) == 2


def test_unroutable_reads_and_atomics_get_their_byte_count():
    switch = configured()
    switch.config.captured_bus = 0x01
    read = t.memory_request(0x0000_1234, first_be=0b0001, requester=0x0000, tag=0x12)
    locked = t.raw(0x01000002, 0x0000_137E, 0x0000_3014)
    cas = t.atomic_request(0x0000_4054, 0b01110, length=4, requester=0x0000, tag=0x14)
    for request in (read, locked, cas):
        switch.receive(0, request)
    replies = sent(switch, 0)
    assert [reply.header[:3] for reply in replies] == [
        (0x0A000000, 0x01002001, 0x00001234),
        (0x0B000000, 0x01002006, 0x00001315),
        (0x0A000000, 0x01002008, 0x00001400),
    ]


def test_poisoned_configuration_write_leaves_routing():
    switch = configured()
    switch.receive(0, t.config_request(0x06, 0, 1, 0x20, write=True, data=0xFFF0_0000, ep=1))
    [reply] = sent(switch, 0)
    assert reply.completion_status == t.STATUS_UNSUPPORTED
    assert reply.header[1] >> 16 == 0x0600
    assert switch.config.captured_bus == 0x06
    switch.receive(0, t.memory_request(0x9000_0000, write=True))
    assert len(sent(switch, 1)) == 1


def cpl_limited(port, header_limit):
    # Every credit infinite except the Cpl header limit of one port.
    switch = Switch(0x5A01, 0x1D0F)
    switch.config.bridges[1] = BridgeRegisters(0x02, 0x04, 0x900, 0x90F, 0x4000, 0x400F)
    switch.config.bridges[2] = BridgeRegisters(0x05, 0x05, 0x920, 0x93F, 0x8000, 0x803F)
    switch.config.bridges[3] = BridgeRegisters(0x08, 0x0A, 0xA00, 0xA00, 0xC00, 0xC0F)
    for egress in range(4):
        for fc_type in (t.POSTED, t.NON_POSTED, t.COMPLETION):
            limit = header_limit if (egress, fc_type) == (port, t.COMPLETION) else 0
            switch.flow_control(egress, fc_type, limit, 0, init=True)
    switch.config.captured_bus = 0x01
    return switch


@pytest.mark.parametrize("blocked", [
    t.config_request(0x01, 0, 0, 0x00, tag=3),
    t.config_request(0x01, 0, 2, 0x3C, write=True, tag=3),
    t.memory_request(0x1000_0000, tag=3),
])
def test_parked_request_beside_waiting_completion(blocked):
    switch = cpl_limited(0, 2)
    for tag in range(2):
        switch.receive(0, t.config_request(0x01, 0, 0, 0x08, tag=tag))
    switch.receive(0, t.config_request(0x01, 0, 1, 0x3C, write=True, tag=2))
    assert len(sent(switch, 0)) == 2
    assert switch.completion_holder is not None
    switch.receive(0, blocked)
    assert len(switch.parked[0]) == 1
    writes = [t.memory_request(0x9200_0000 + 0x40 * index, write=True, length=8) for index in range(6)]
    for write in writes:
        switch.receive(0, write)
    assert sent(switch, 2) == writes
    assert len(sent(switch, 0)) == 2

    switch.flow_control(0, t.COMPLETION, 4, 0)
    assert len(sent(switch, 0)) == 4
    assert switch.idle()


def test_waiting_unsupported_request_of_another_port():
    switch = cpl_limited(3, 1)
    for tag in range(2):
        switch.receive(3, t.memory_request(0xA000_0000, requester=0x0800, tag=tag))
    assert len(sent(switch, 3)) == 1
    assert switch.completion_holder is not None
    switch.receive(0, t.config_request(0x01, 0, 0, 0x08, tag=2))
    assert len(switch.parked[0]) == 1
    passing = [
        t.memory_request(0x9000_0000, write=True, length=4),
        t.completion(0x0500, 3),
        t.memory_request(0x9200_0000, write=True, length=4),
        t.completion(0x0200, 4),
        t.memory_request(0x9000_0040, write=True, length=4),
        t.completion(0x0300, 5, payload=(9,)),
    ]
    for tlp in passing:
        switch.receive(0, tlp)
    assert sent(switch, 1) == [passing[0], passing[3], passing[4], passing[5]]
    assert sent(switch, 2) == [passing[1], passing[2]]
    assert not sent(switch, 0)


def test_aborted_unroutable_not_counted():
    switch = configured()
    switch.receive(1, Arrival(t.memory_request(0x9000_0000), aborted=True))
    assert switch.config.read(0, 0x40) == 0
    [drop] = switch.drops
    assert (drop.port, drop.reason, drop.counted) == (1, "aborted", False)
    assert not switch.departures[1]
    assert switch.released[1] == 1


def test_configuration_write_changes_routing():
    switch = Switch()
    switch.init_all_credits()
    window = t.config_request(0x01, 0, 2, 0x20, write=True, data=0x00F000F0)
    switch.receive(0, t.memory_request(0x00F0_0000))
    switch.receive(0, window)
    switch.receive(0, t.memory_request(0x00F0_0000))
    assert len(switch.departures[2]) == 1
    assert not switch.departures[1] and not switch.departures[3]
    completions = [departure.tlp for departure in switch.departures[0]]
    assert len(completions) == 2   # UR for the first read, then the write
    assert t.bits(completions[0].header[1], 15, 13) == t.STATUS_UNSUPPORTED
    assert completions[0].header[1] >> 16 == 0x0000
    assert completions[1].header[1] >> 16 == 0x0102


def test_non_posted_parks_and_posted_passes():
    switch = Switch(0, 0)
    switch.config.bridges[2] = BridgeRegisters(0x05, 0x05, 0x920, 0x93F, 0x8000, 0x803F)
    switch.flow_control(2, t.POSTED, 0, 0, init=True)
    switch.flow_control(2, t.NON_POSTED, 1, 0, init=True)
    first = t.memory_request(0x9200_0000, tag=1)
    second = t.memory_request(0x9200_0100, tag=2)
    writes = [t.memory_request(0x9200_1000 + 0x40 * index, write=True, length=16) for index in range(7)]
    switch.receive(1, first)
    switch.receive(1, second)
    for write in writes:
        switch.receive(1, write)
    assert sent(switch, 2) == [first] + writes
    assert len(switch.parked[1]) == 1
    assert switch.released[1] == 1

    switch.flow_control(2, t.NON_POSTED, 2, 0)
    assert sent(switch, 2) == [first] + writes + [second]
    assert switch.released[1] == 2
    assert order_violations(switch.departures[2], [(tlp, False) for tlp in sent(switch, 2)]) == []


def test_blocked_posted_holds_its_port():
    switch = Switch(0, 0)
    switch.config.bridges[1] = BridgeRegisters(0x02, 0x04, 0x900, 0x90F, 0x4000, 0x400F)
    switch.config.bridges[2] = BridgeRegisters(0x05, 0x05, 0x920, 0x93F, 0x8000, 0x803F)
    for port in (1, 2):
        switch.flow_control(port, t.NON_POSTED, 0, 0, init=True)
        switch.flow_control(port, t.COMPLETION, 0, 0, init=True)
    switch.flow_control(1, t.POSTED, 1, 4, init=True)
    switch.flow_control(2, t.POSTED, 0, 0, init=True)
    big = t.memory_request(0x9000_0000, write=True, length=32)    # needs 8 data credits
    behind = t.memory_request(0x9200_0000, write=True, length=1)
    read = t.memory_request(0x9200_0000)
    switch.receive(0, big)
    switch.receive(0, behind)
    switch.receive(0, read)
    assert not switch.departures[1]
    assert not switch.departures[2]
    switch.flow_control(1, t.POSTED, 1, 8)
    assert sent(switch, 1) == [big]
    assert sent(switch, 2) == [behind, read]


def test_link_layer_limit_on_unreleased_non_posted():
    switch = Switch(0, 0)
    switch.config.bridges[1] = BridgeRegisters(0x02, 0x04, 0x900, 0x90F, 0x4000, 0x400F)
    switch.flow_control(1, t.NON_POSTED, 1, 0, init=True)
    for tag in range(3):
        switch.receive(0, t.memory_request(0x9000_0000, tag=tag))
    assert switch.unreleased[0] == 2
    with pytest.raises(LinkLayerError):
        switch.receive(0, t.memory_request(0x9000_0000, tag=3))


def test_parked_entries_leave_in_free_order():
    switch = Switch(0, 0)
    switch.config.bridges[1] = BridgeRegisters(0x02, 0x04, 0x900, 0x90F, 0x4000, 0x400F)
    switch.flow_control(1, t.NON_POSTED, 1, 0, init=True)
    reads = [t.memory_request(0x9000_0000, tag=tag) for tag in range(3)]
    for read in reads:
        switch.receive(0, read)
    assert sent(switch, 1) == [reads[0]]
    assert len(switch.parked[0]) == 2
    switch.flow_control(1, t.NON_POSTED, 3, 0)
    assert sorted(tlp.tag for tlp in sent(switch, 1)) == [0, 1, 2]
    assert not switch.parked[0]
    expected = switch.departures[1]
    for order in ([0, 1, 2], [0, 2, 1]):
        assert order_violations(expected, [(reads[index], False) for index in order]) == []


def test_cut_through_abort_is_nullified_and_credits_return():
    switch = Switch(0, 0)
    switch.config.bridges[3] = BridgeRegisters(0x08, 0x0A, 0xA00, 0xA00, 0xC00, 0xC0F)
    switch.flow_control(3, t.POSTED, 2, 16, init=True)
    write = t.memory_request(0xA000_0000, write=True, length=64, td=1)
    switch.receive(0, Arrival(write, aborted=True, complete_at_request=False))
    [nullified] = switch.departures[3]
    assert nullified.nullified
    assert nullified.beat_count == 18
    assert switch.credits[3].header[t.POSTED].consumed == 0
    assert switch.credits[3].data[t.POSTED].consumed == 0
    switch.receive(0, write)
    assert switch.departures[3][1].tlp == write
    assert not switch.departures[3][1].nullified


def test_store_and_forward_abort_is_dropped():
    switch = configured()
    write = t.memory_request(0xA000_0000, write=True, length=8)
    switch.receive(0, Arrival(write, aborted=True, complete_at_request=True))
    switch.busy_egresses.add(3)
    switch.receive(0, Arrival(write, aborted=True, complete_at_request=False))
    assert not switch.departures[3]
    assert switch.config.read(0, 0x40) == 0


def test_cut_through_needs_credits_for_whole_tlp():
    switch = Switch(0, 0)
    switch.config.bridges[3] = BridgeRegisters(0x08, 0x0A, 0xA00, 0xA00, 0xC00, 0xC0F)
    switch.flow_control(3, t.POSTED, 4, 3, init=True)
    write = t.memory_request(0xA000_0000, write=True, length=16)
    switch.receive(0, Arrival(write, aborted=True, complete_at_request=False))
    assert not switch.departures[3]   # waited for credits, then known aborted


@pytest.mark.parametrize("arrival", [
    Arrival(t.memory_request(0xA000_0000, write=True, length=8), beats=2, complete_at_request=False),
    Arrival(t.memory_request(0xA000_0000, write=True, length=8), beats=4, complete_at_request=False),
    Arrival(t.memory_request(0xA000_0000, write=True, length=125), complete_at_request=False),
])
def test_malformed_cut_through_nullified_at_capped_extent(arrival):
    switch = configured()
    switch.receive(0, arrival)
    [nullified] = switch.departures[3]
    assert nullified.nullified
    assert nullified.beat_count == min(arrival.tlp.extent, 32)
    assert switch.config.read(0, 0x40) == 0


def test_oversize_non_posted_dropped_uncounted():
    switch = configured()
    fetch = t.atomic_request(0x9000_0000, 0b01110, length=13)   # 5 beats
    switch.receive(0, fetch)
    assert not any(switch.departures)
    assert switch.released[0] == 1
    assert switch.config.read(0, 0x40) == 0


def test_cas_with_digest_fits():
    switch = configured()
    cas = t.atomic_request(0x9000_0000, 0b01110, length=8, td=1)
    assert cas.extent == 4
    switch.receive(2, cas)
    assert sent(switch, 1) == [cas]


def test_broadcast_copies_in_order_and_hold_port0():
    switch = Switch(0, 0)
    for port in (1, 2, 3):
        switch.config.bridges[port] = BridgeRegisters(port * 2, port * 2, 0x900 + port, 0x900 + port, 1, 0)
        switch.flow_control(port, t.NON_POSTED, 0, 0, init=True)
        switch.flow_control(port, t.COMPLETION, 0, 0, init=True)
    switch.flow_control(1, t.POSTED, 0, 0, init=True)
    switch.flow_control(3, t.POSTED, 0, 0, init=True)
    turn_off = t.message(t.ROUTE_BROADCAST, t.PME_TURN_OFF)
    after = t.memory_request(0x9030_0000, write=True)
    switch.receive(0, turn_off)
    switch.receive(0, after)
    assert sent(switch, 1) == [turn_off]
    assert sent(switch, 2) == []
    assert sent(switch, 3) == []
    switch.flow_control(2, t.POSTED, 0, 0, init=True)
    assert sent(switch, 2) == [turn_off]
    assert sent(switch, 3) == [turn_off, after]
    assert switch.departures[3][0].stream == "port0"
    assert switch.departures[3][0].sequence < switch.departures[3][1].sequence


def test_pme_to_ack_gathered_once():
    switch = configured()
    switch.config.captured_bus = 0x03
    acknowledge = t.message(t.ROUTE_GATHERED, t.PME_TO_ACK, requester=0x0200)
    for port in (1, 2, 2):
        switch.receive(port, acknowledge)
    assert not switch.departures[0]
    switch.receive(3, acknowledge)
    [gathered] = switch.departures[0]
    assert gathered.stream == MESSAGE_STREAM
    assert gathered.tlp.header == (0x35000000, 0x0300001B, 0, 0)
    switch.receive(3, acknowledge)
    assert len(switch.departures[0]) == 1


def test_completion_does_not_wait_for_posted_message():
    switch = Switch(0, 0)
    for port in (1, 2, 3):
        switch.config.bridges[port] = BridgeRegisters(port * 2, port * 2, 1, 0, 1, 0)
    for port in (1, 2):
        switch.flow_control(port, t.POSTED, 0, 0, init=True)
    switch.flow_control(1, t.COMPLETION, 0, 0, init=True)
    switch.receive(0, t.message(t.ROUTE_BROADCAST, t.PME_TURN_OFF))
    assert switch.posted_holder
    switch.receive(1, t.raw(0x02000001, 0x0200000F, 0x10))
    assert len(switch.departures[1]) == 2
    assert switch.departures[1][1].stream == COMPLETION_STREAM


def test_core_reset_clears_state():
    switch = configured()
    switch.receive(0, t.memory_request(0x1000_0000, write=True))
    switch.config.captured_bus = 9
    switch.core_reset()
    assert switch.config.read(0, 0x40) == 0
    assert switch.config.captured_bus == 0
    for function in (1, 2, 3):
        assert switch.config.read(function, 0x18) == 0x0000FF00
        assert switch.config.read(function, 0x20) == 0x0000FFF0

    # Empty windows: nothing goes down, so the write is counted without credits
    switch.receive(0, t.memory_request(0x9000_0000, write=True))
    assert switch.config.read(0, 0x40) == 0x00000001
    switch.receive(2, t.memory_request(0x9000_0000, write=True))
    switch.receive(0, t.config_request(0x01, 0, 0, 0x08))
    assert not any(switch.departures)   # no credits before InitFC
    switch.init_all_credits()
    assert len(switch.departures[0]) == 2


def test_unclassified_encodings_counted_without_completion():
    switch = configured()
    samples = [
        t.raw(0x80000000),
        t.raw(0xA0008000, 0x0100000F, 0x0, 0x9000_0000),
        t.raw(0xC0000006, 0x0100000F, 0x9000_0000, payload=tuple(range(6))),
        t.raw(0x0C000001, 0x0100000F, 0x9000_0000),
        t.raw(0x24000001, 0x0000000F, 0x2200_0000),
        t.raw(0x64000001, 0x0000000F, 0x2200_0000, 0x0, payload=(0x0000FF00,)),
    ]
    for sample in samples:
        switch.receive(0, sample)
        switch.receive(1, sample)
    assert not any(switch.departures)
    assert switch.config.read(0, 0x40) == 0x00060006
    assert switch.config.captured_bus == 0   # a 4-DW configuration write is not taken
    assert switch.released == [0, 0, 0, 0]


def test_malformed_unclassified_not_counted():
    switch = configured()
    oversize = t.raw(0xC000007D, 0x0100000F, 0x9000_0000, payload=tuple(range(125)))
    assert oversize.extent == 33
    switch.receive(3, oversize)
    switch.receive(3, Arrival(t.raw(0xC0000006, 0x0100000F, 0x0, payload=tuple(range(6))), beats=2))
    switch.receive(3, Arrival(t.raw(0x80000000), aborted=True))
    assert switch.config.read(0, 0x44) == 0
    assert len(switch.drops) == 3
    assert not any(drop.counted for drop in switch.drops)


def test_intx_to_root_is_forwarded_upstream():
    switch = configured()
    assert_inta = t.message(t.ROUTE_TO_ROOT, 0x20, requester=0x0500)
    switch.receive(2, assert_inta)
    switch.receive(0, assert_inta)
    switch.receive(2, t.message(t.ROUTE_LOCAL, 0x20, requester=0x0500))
    assert sent(switch, 0) == [assert_inta]
    assert switch.config.read(0, 0x40) == 0x00000001
    assert switch.config.read(0, 0x44) == 0x00000001


def test_pme_to_ack_code_with_other_routing_is_not_gathered():
    switch = configured()
    to_root = t.message(t.ROUTE_TO_ROOT, t.PME_TO_ACK, requester=0x0200)
    for port in (1, 2, 3):
        switch.receive(port, to_root)
    assert sent(switch, 0) == [to_root] * 3
    assert switch.config.pme_arrived == set()


def departure(stream, sequence, ordered, address):
    return Departure(t.memory_request(address, write=ordered), 1, stream, sequence, ordered)


def test_order_check_flags_passed_posted():
    first = departure("port0", 0, True, 0x1000)
    second = departure("port0", 1, True, 0x2000)
    other = departure("port2", 0, True, 0x3000)
    expected = [first, second, other]
    assert order_violations(expected, [(other.tlp, False), (first.tlp, False), (second.tlp, False)]) == []
    problems = order_violations(expected, [(second.tlp, False), (other.tlp, False), (first.tlp, False)])
    assert len(problems) == 1
    assert "passed" in problems[0]


def test_order_check_allows_passing_non_posted():
    read = departure("port1", 0, False, 0x1000)
    write = departure("port1", 1, True, 0x2000)
    assert order_violations([read, write], [(write.tlp, False), (read.tlp, False)]) == []


def test_order_check_flags_missing_extra_and_nullify():
    first = departure("port0", 0, True, 0x1000)
    stray = t.memory_request(0x5000, write=True)
    problems = order_violations([first], [(stray, False)])
    assert any(problem.startswith("unexpected") for problem in problems)
    assert any(problem.startswith("missing") for problem in problems)
    assert order_violations([first], [(first.tlp, True)]) != []
