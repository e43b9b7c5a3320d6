# Reference model tests

import pytest

from wbf_model import (
    FULL_MASK,
    SCALAR_MASK,
    WIDE_MASK,
    CreditCounter,
    Fabric,
    IssueReady,
    credit_pulse_cycles,
    operand_cycles,
    passes,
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
    assert operands.wait_until == 23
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


def test_fifth_read_of_a_bank_is_one_cycle_over_the_result_bound():
    port_pass, count = passes(0b11111, tags(4, 8, 12, 16, 0))
    assert port_pass == {0: 0, 1: 0, 2: 1, 3: 1, 4: 2}
    cycles = operand_cycles(0, count)
    assert cycles[port_pass[4]] == 6
    port_pass, count = passes(0b11111, tags(0, 4, 8, 12, 16))
    assert operand_cycles(0, count)[port_pass[0]] == 4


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
