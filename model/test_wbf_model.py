# Reference model tests

import random

import pytest

from wbf_model import (
    BANKS,
    FULL_MASK,
    PORTS,
    READS_PER_PASS,
    SCALAR_MASK,
    WIDE_MASK,
    CreditCounter,
    Fabric,
    IssueReady,
    bank_of,
    credit_pulse_cycles,
    operand_cycles,
    passes,
    pin_passes,
)

FMA0, FMA1, PERM, LD = range(4)
PATTERN = int.from_bytes(bytes(range(1, 33)), "little")


def tags(*registers):
    return list(registers) + [0] * (8 - len(registers))


def test_scalar_write_sets_slice_zero_only():
    fabric = Fabric()
    fabric.result(0, FMA0, 12, SCALAR_MASK, PATTERN)
    operands = fabric.group(0, 0b1, tags(12))
    data, known = operands.ports[0]
    assert known == SCALAR_MASK
    assert data == PATTERN & 0xFFFFFFFFFFFFFFFF


def test_wide_write_keeps_upper_bytes():
    fabric = Fabric()
    fabric.result(0, LD, 7, FULL_MASK, PATTERN)
    fabric.result(1, FMA1, 7, WIDE_MASK, 0)
    data, known = fabric.group(1, 0b1, tags(7)).ports[0]
    assert known == FULL_MASK
    assert data == PATTERN & ~((1 << 128) - 1)


def test_merge_younger_byte_wins():
    fabric = Fabric()
    fabric.result(3, FMA0, 12, 0b0011, 0x1111)
    fabric.result(3, FMA1, 12, 0b0110, 0x222200)
    fabric.result(3, PERM, 12, 0b0100, 0x330000)
    data, known = fabric.group(3, 0b1, tags(12)).ports[0]
    assert known == 0b0111
    assert data == 0x332211


def test_result_after_group_is_not_seen():
    fabric = Fabric()
    fabric.result(0, FMA0, 5, SCALAR_MASK, 0xAA)
    first = fabric.group(0, 0b1, tags(5))
    fabric.result(1, FMA0, 5, SCALAR_MASK, 0xBB)
    second = fabric.group(1, 0b1, tags(5))
    assert first.ports[0][0] & 0xFF == 0xAA
    assert second.ports[0][0] & 0xFF == 0xBB


def test_transactions_out_of_age_order_are_refused():
    fabric = Fabric()
    fabric.result(4, PERM, 1, SCALAR_MASK, 0)
    with pytest.raises(ValueError):
        fabric.result(4, FMA1, 1, SCALAR_MASK, 0)


def test_five_reads_of_one_bank_take_three_passes():
    port_pass, count = passes(0b11111, tags(0, 4, 8, 12, 16))
    assert port_pass == {0: 0, 1: 0, 2: 1, 3: 1, 4: 2}
    assert count == 3
    assert operand_cycles(10, count) == [14, 15, 16]


def test_two_reads_per_bank_take_one_pass():
    port_pass, count = passes(0xFF, tags(0, 4, 1, 5, 2, 6, 3, 7))
    assert set(port_pass.values()) == {0}
    assert count == 1


def test_issue_ready_falls_for_extra_passes():
    issue = IssueReady()
    ready = [issue.step(accepted_passes=3)]
    ready += [issue.step() for _ in range(3)]
    assert ready == [False, False, True, True]


def test_issue_ready_holds_for_one_pass_groups():
    issue = IssueReady()
    assert all(issue.step(accepted_passes=1) for _ in range(5))


def test_partial_cover_waits_for_the_write():
    fabric = Fabric()
    fabric.result(20, FMA0, 8, 0b1, 0x5A)
    operands = fabric.group(20, 0b1, tags(8))
    assert operands.wait_until == [23]
    assert operand_cycles(20, 1, wait_until=operands.wait_until) == [26]


def test_full_element_does_not_wait():
    fabric = Fabric()
    fabric.result(20, FMA0, 8, 0b11, 0x5A5A)
    operands = fabric.group(20, 0b1, tags(8))
    assert operand_cycles(20, 1, wait_until=operands.wait_until) == [24]


def test_disabled_slice_reads_zero_and_drops_bytes():
    slice_two = 0xFFFFFFFFFFFFFFFF << 128
    fabric = Fabric()
    fabric.result(0, FMA0, 3, FULL_MASK, PATTERN)
    fabric.configure(1, 0b1011)
    data, known = fabric.group(4, 0b1, tags(3)).ports[0]
    assert data == PATTERN
    fabric.result(5, FMA0, 3, FULL_MASK, 0)
    data, known = fabric.group(5, 0b1, tags(3)).ports[0]
    assert known == FULL_MASK
    assert data == 0
    fabric.configure(6, 0b1111)
    data, known = fabric.group(10, 0b1, tags(3)).ports[0]
    assert data == PATTERN & slice_two


def test_credits_after_reset():
    counter = CreditCounter(depth=3)
    pulses = [counter.step() for _ in range(5)]
    assert pulses == [1, 1, 1, 0, 0]


def test_first_credits_come_after_the_producers_release():
    assert credit_pulse_cycles() == [13, 14, 15]
    assert credit_pulse_cycles(test_mode=True) == [11, 12, 13]


def test_early_read_of_a_fifth_bank_read_meets_the_result_bound():
    fabric = Fabric()
    fabric.result(0, FMA0, 0, FULL_MASK, PATTERN)
    operands = fabric.group(0, 0b11111, tags(4, 8, 12, 16, 0))
    assert operands.port_pass == {0: 0, 1: 1, 2: 1, 3: 2, 4: 0}
    assert operands.passes == 3
    cycles = operands.cycles(0)
    assert cycles[4] == 4
    assert cycles[3] == 6
    assert operands.ports[4] == (PATTERN, FULL_MASK)


def test_result_of_an_earlier_cycle_keeps_port_order():
    fabric = Fabric()
    fabric.result(0, FMA0, 0, FULL_MASK, PATTERN)
    operands = fabric.group(1, 0b11111, tags(4, 8, 12, 16, 0))
    assert operands.port_pass == {0: 0, 1: 0, 2: 1, 3: 1, 4: 2}


def test_zero_mask_result_makes_an_early_read():
    fabric = Fabric()
    fabric.result(0, PERM, 0, 0, 0)
    operands = fabric.group(0, 0b11111, tags(4, 8, 12, 16, 0))
    assert operands.port_pass[4] == 0


def test_duplicate_early_tags_share_one_read():
    fabric = Fabric()
    fabric.result(5, FMA1, 0, FULL_MASK, PATTERN)
    operands = fabric.group(5, 0b11111, tags(4, 0, 8, 0, 12))
    assert operands.port_pass == {0: 0, 1: 0, 2: 1, 3: 0, 4: 1}
    assert operands.passes == 2
    assert operands.pin_passes == 3
    assert operands.ports[1] == operands.ports[3] == (PATTERN, FULL_MASK)


def test_duplicate_tags_that_are_not_early_read_once_each():
    port_pass, count = passes(0b111, tags(4, 4, 4))
    assert port_pass == {0: 0, 1: 0, 2: 1}
    assert count == 2


def test_eight_ports_on_one_bank():
    port_pass, count = passes(0xFF, tags(0, 4, 8, 12, 16, 20, 24, 28))
    assert port_pass == {0: 0, 1: 0, 2: 1, 3: 1, 4: 2, 5: 2, 6: 3, 7: 3}
    assert count == 4
    assert operand_cycles(10, count) == [14, 15, 16, 17]


def test_eight_ports_on_one_bank_with_two_early_registers():
    fabric = Fabric()
    fabric.result(10, FMA0, 0, FULL_MASK, PATTERN)
    fabric.result(10, LD, 4, SCALAR_MASK, PATTERN)
    operands = fabric.group(10, 0xFF, tags(8, 12, 16, 20, 24, 28, 4, 0))
    assert operands.port_pass == {0: 1, 1: 1, 2: 2, 3: 2, 4: 3, 5: 3, 6: 0, 7: 0}
    assert operands.passes == operands.pin_passes == 4
    cycles = operands.cycles(10)
    assert cycles[6] == cycles[7] == 14
    assert cycles[4] == cycles[5] == 17


def test_four_early_registers_in_one_bank_take_passes_zero_and_one():
    fabric = Fabric()
    for channel, register in enumerate((0, 4, 8, 12)):
        fabric.result(30, channel, register, FULL_MASK, PATTERN)
    operands = fabric.group(30, 0b111111, tags(16, 20, 12, 8, 4, 0))
    assert operands.port_pass == {0: 2, 1: 2, 2: 0, 3: 0, 4: 1, 5: 1}
    cycles = operands.cycles(30)
    assert [cycles[port] - 30 for port in (2, 3, 4, 5)] == [4, 4, 5, 5]


def test_pin_count_is_conservative_for_a_shared_early_read():
    fabric = Fabric()
    fabric.result(0, FMA0, 0, FULL_MASK, PATTERN)
    operands = fabric.group(0, 0xFF, tags(*[0] * PORTS))
    assert operands.pin_passes == 4
    assert operands.passes == 1
    assert set(operands.port_pass.values()) == {0}

    issue = IssueReady()
    ready = [issue.step(operands.passes, operands.pin_passes)]
    ready += [issue.step() for _ in range(3)]
    assert ready == [False, True, True, True]

    issue = IssueReady()
    ready = [issue.step(4)]
    ready += [issue.step() for _ in range(3)]
    assert ready == [False, False, False, True]


def test_issue_ready_follows_pin_count_then_passes_left():
    for pin_count in range(1, 5):
        for count in range(1, pin_count + 1):
            issue = IssueReady()
            low = set()
            if not issue.step(count, pin_count):
                low.add(1)
            for cycle in range(2, 8):
                if not issue.step():
                    low.add(cycle)
            expected = set(range(1, count))
            if pin_count >= 2:
                expected.add(1)
            assert low == expected, (pin_count, count)


def test_waiting_group_holds_the_next_packet_in_the_skid():
    issue = IssueReady()
    assert issue.step(1, 2) is False
    assert issue.step(waiting=True) is True
    assert issue.step(1, waiting=True) is False
    with pytest.raises(ValueError):
        issue.step(1)


def test_early_read_waits_in_its_own_pass():
    fabric = Fabric()
    fabric.result(20, FMA0, 0, FULL_MASK, PATTERN)
    fabric.result(20, FMA1, 4, FULL_MASK, PATTERN)
    fabric.result(20, PERM, 8, 0b1, 0x5A)
    operands = fabric.group(20, 0b111, tags(0, 4, 8))
    assert operands.port_pass == {0: 0, 1: 0, 2: 1}
    assert operands.wait_until == [None, 23]
    assert operands.cycles(20) == {0: 24, 1: 24, 2: 26}


def test_bank_order_rules_hold_for_random_groups():
    rng = random.Random(7)
    for _ in range(3000):
        src_valid = rng.getrandbits(PORTS)
        src_tags = [rng.choice((0, 1, 4, 5, 8, 12, 16, 20, 33)) for _ in range(PORTS)]
        early_tags = rng.sample((0, 4, 8, 12, 5, 1, 33), rng.randint(0, 4))
        port_pass, count = passes(src_valid, src_tags, early_tags)
        early_ports = {port for port in port_pass if src_tags[port] in early_tags}

        assert set(port_pass) == {port for port in range(PORTS) if src_valid >> port & 1}
        assert count <= pin_passes(src_valid, src_tags)
        assert count == max(port_pass.values(), default=0) + 1
        for port in early_ports:
            assert port_pass[port] <= 1
            for other in port_pass:
                if bank_of(src_tags[other]) == bank_of(src_tags[port]) and other not in early_ports:
                    assert port_pass[port] <= port_pass[other]

        # Count one read per early register, one per other port
        for bank in range(BANKS):
            for number in range(count):
                reads = set()
                for port, served in port_pass.items():
                    if served == number and bank_of(src_tags[port]) == bank:
                        reads.add(src_tags[port] if port in early_ports else ("port", port))
                assert len(reads) <= READS_PER_PASS


def test_two_credits_due_together_are_both_pulsed():
    counter = CreditCounter(depth=3)
    for _ in range(3):
        counter.step()
    counter.owed = 0
    pulses = [counter.step(due=2), counter.step(), counter.step()]
    assert pulses == [1, 1, 0]


def test_credit_returns_two_cycles_after_result():
    counter = CreditCounter(depth=3)
    pulse_by_cycle = {}
    for cycle in range(12, 16):
        pulse_by_cycle[cycle + 1] = counter.step()
    counter.owed = 0
    presented = 18
    for cycle in range(16, 22):
        due = 1 if cycle == presented + 1 else 0
        pulse_by_cycle[cycle + 1] = counter.step(due)
    assert [c for c, pulse in pulse_by_cycle.items() if pulse] == [13, 14, 15, 20]


def test_credit_counter_refuses_extra_credits():
    counter = CreditCounter(depth=3)
    with pytest.raises(ValueError):
        counter.step(due=2)
