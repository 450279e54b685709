"""Tests of the port reference model against the interface specification."""

import random

import pytest

import lanai_port as port
from lanai_port import Ack, Flit


def payloads(count, seed=1):
    generator = random.Random(seed)
    return [generator.getrandbits(128) for _ in range(count)]


def fabric_packet(vc, count, poisoned=False, seed=1):
    flits = []
    for index, data in enumerate(payloads(count, seed)):
        last = index == count - 1
        flits.append(Flit(data, head=index == 0, tail=last, poison=poisoned and last, vc=vc))
    return flits


def corrupt(packet, index=0, bit=40):
    flits = list(packet)
    flits[index] = Flit(flits[index].data ^ (1 << bit), flits[index].head, flits[index].tail, vc=flits[index].vc)
    return flits


# CRC and framing

def test_crc32c_check_value():
    assert port.crc32c(b"123456789") == 0xE3069283


def test_crc_covers_every_flit_but_the_tail_and_twelve_tail_bytes():
    packet = port.make_packet(5, 3, payloads(3))
    expected = port.crc32c(
        packet[0].data.to_bytes(16, "little") + packet[1].data.to_bytes(16, "little")
        + packet[2].data.to_bytes(16, "little")[:12])
    assert packet[-1].crc == expected
    assert packet[-1].data >> 96 == expected


def test_one_flit_packet_carries_head_fields_and_crc():
    packet = port.make_packet(4095, 7, payloads(1))
    assert len(packet) == 1 and packet[0].head and packet[0].tail
    assert packet[0].seq == 4095 and packet[0].head_vc == 7
    assert (packet[0].data >> 15) & 1 == 0
    assert packet[0].crc == port.crc32c(packet[0].data.to_bytes(16, "little")[:12])


def test_inverted_crc_marks_poison():
    packet = port.make_packet(1, 0, payloads(2), poisoned=True)
    assert port.crc_verdict(packet) == "poisoned"
    assert port.crc_verdict(port.make_packet(1, 0, payloads(2))) == "good"
    assert port.crc_verdict(corrupt(port.make_packet(1, 0, payloads(2)), 1)) == "bad"


def test_crc_bit_order_puts_bit_0_in_flit_bit_96():
    packet = port.make_packet(0, 0, [0])
    assert packet[0].data & (1 << 96) == (packet[0].crc & 1) << 96


def test_framing_rules():
    packet = port.make_packet(0, 0, payloads(2))
    assert port.split_packets(packet + packet) == [packet, packet]
    with pytest.raises(ValueError, match="head inside"):
        port.split_packets(packet[:1] + packet)
    with pytest.raises(ValueError, match="outside"):
        port.split_packets(packet[1:])


# Receive check

def test_in_order_packets_are_acknowledged():
    receiver = port.Receiver()
    for seq in range(3):
        result = receiver.take(port.make_packet(seq, 0, payloads(2, seq)))
        assert result.accepted and result.ack == Ack(False, seq)
        assert not result.fabric[-1].poison
    assert receiver.expected == 3 and receiver.rx_packets == 3


def test_duplicate_is_discarded_and_acknowledged_again():
    receiver = port.Receiver()
    for seq in range(3):
        receiver.take(port.make_packet(seq, 0, payloads(1)))
    result = receiver.take(port.make_packet(1, 0, payloads(1)))
    assert not result.accepted and result.ack == Ack(False, 2)


def test_lost_packet_is_nacked_once_then_discarded():
    receiver = port.Receiver()
    receiver.take(port.make_packet(0, 0, payloads(1)))
    first = receiver.take(port.make_packet(2, 0, payloads(1)))
    second = receiver.take(port.make_packet(3, 0, payloads(1)))
    assert first.ack == Ack(True, 1) and not first.accepted
    assert second.ack is None and not second.accepted
    assert receiver.take(port.make_packet(1, 0, payloads(1))).ack == Ack(False, 1)
    assert not receiver.discarding


def test_duplicate_range_is_fewer_than_2048_behind():
    receiver = port.Receiver()
    receiver.expected = 100
    assert receiver.classify(99) == "duplicate"
    assert receiver.classify((100 - 2047) % 4096) == "duplicate"
    assert receiver.classify((100 - 2048) % 4096) == "ahead"
    assert receiver.classify(101) == "ahead"


def test_sequence_numbers_wrap_at_4096():
    receiver = port.Receiver()
    receiver.expected = 4095
    assert receiver.take(port.make_packet(4095, 0, payloads(1))).ack == Ack(False, 4095)
    assert receiver.expected == 0
    assert receiver.take(port.make_packet(4095, 0, payloads(1))).ack == Ack(False, 4095)


def test_bad_crc_poisons_nacks_and_rolls_back():
    receiver = port.Receiver()
    bad = corrupt(port.make_packet(0, 2, payloads(3)), 1)
    result = receiver.take(bad)
    assert result.accepted and result.verdict == "bad"
    assert result.ack == Ack(True, 0) and result.fabric[-1].poison
    assert receiver.expected == 0 and receiver.rx_crc_errors == 1

    # the next packet was sent behind the bad one and must not reach the fabric
    later = receiver.take(port.make_packet(1, 2, payloads(1)))
    assert not later.accepted and later.ack is None
    replay = receiver.take(port.make_packet(0, 2, payloads(3)))
    assert replay.accepted and replay.ack == Ack(False, 0)


def test_upstream_poison_is_acknowledged_never_nacked():
    receiver = port.Receiver()
    result = receiver.take(port.make_packet(0, 1, payloads(2), poisoned=True))
    assert result.ack == Ack(False, 0) and result.fabric[-1].poison
    assert receiver.expected == 1 and receiver.rx_poisoned == 1 and receiver.rx_packets == 1


def test_two_outcomes_in_one_cycle_send_the_later():
    assert port.merge_cycle([Ack(False, 3), Ack(False, 4)]) == Ack(False, 4)
    assert port.merge_cycle([Ack(False, 3), Ack(True, 4)]) == Ack(True, 4)


def test_nack_is_never_replaced():
    assert port.merge_cycle([Ack(True, 3), Ack(False, 2)]) == Ack(True, 3)
    assert port.merge_cycle([Ack(False, 2)], pending=Ack(True, 3)) == Ack(True, 3)


def test_bad_tail_in_lane_0_and_good_packet_in_lane_1():
    # both one-flit packets are checked in one cycle; the second was taken after the bad tail
    receiver = port.Receiver()
    first = receiver.take(corrupt(port.make_packet(0, 0, payloads(1))))
    second = receiver.take(port.make_packet(1, 0, payloads(1, 2)))
    assert port.merge_cycle([first.ack, second.ack]) == Ack(True, 0)
    assert not second.accepted and second.fabric == []


def test_duplicate_behind_a_bad_tail_does_not_ack_the_bad_packet():
    receiver = port.Receiver()
    for seq in range(7):
        receiver.take(port.make_packet(seq, 0, payloads(1)))
    bad = receiver.take(corrupt(port.make_packet(7, 0, payloads(1))))
    duplicate = receiver.take(port.make_packet(5, 0, payloads(1)))
    assert duplicate.ack == Ack(False, 6)
    assert port.merge_cycle([bad.ack, duplicate.ack]) == Ack(True, 7)


# Transmit unit

def transmitter(credits=64, timeout=port.REPLAY_TIMEOUT_RESET):
    unit = port.Transmitter(timeout)
    for vc in range(port.VCS):
        unit.credits[vc] = credits
    return unit


def send_packet(unit, vc, count, poisoned=False, seed=1):
    sent = []
    for flit in fabric_packet(vc, count, poisoned, seed):
        result = unit.send(flit)
        assert result is not None
        sent.append(result)
    return sent


def test_egress_numbering_and_head_fields():
    unit = transmitter()
    first = send_packet(unit, 3, 3)
    second = send_packet(unit, 5, 1)
    assert [sent.number for sent in first + second] == [0, 1, 2, 3]
    assert first[0].flit.seq == 0 and first[0].flit.head_vc == 3
    assert second[0].flit.seq == 1 and second[0].flit.head_vc == 5
    assert port.crc_verdict([sent.flit for sent in first]) == "good"
    assert unit.table == {0: 0, 1: 3}


def test_fabric_head_fields_and_crc_are_ignored():
    unit = transmitter()
    flits = fabric_packet(2, 2)
    flits[0] = Flit(flits[0].data | 0xFFFF, head=True, vc=2)
    sent = [unit.send(flit).flit for flit in flits]
    assert sent[0].data & 0xFFFF == (2 << 12)
    assert port.crc_verdict(sent) == "good"


def test_fabric_poison_sends_inverted_crc():
    unit = transmitter()
    sent = [s.flit for s in send_packet(unit, 1, 2, poisoned=True)]
    assert port.crc_verdict(sent) == "poisoned"
    assert not sent[-1].poison


def test_pair_bank_and_address():
    assert [(port.pair_of(f), port.bank_of(f), port.address_of(f), port.half_of(f)) for f in (0, 1, 2, 3, 4, 5, 6)] == [
        (0, 0, 0, 0), (0, 0, 0, 1), (1, 1, 0, 0), (1, 1, 0, 1), (2, 0, 1, 0), (2, 0, 1, 1), (3, 1, 1, 0)]
    assert port.pair_of(2047) == 1023 and port.bank_of(2047) == 1 and port.address_of(2047) == 255
    assert port.address_of(1024) == 0


def test_pair_written_when_both_flits_sent():
    unit = transmitter()
    send_packet(unit, 0, 3)
    assert unit.writes == [port.Write(0, 0, 0, False)]
    send_packet(unit, 0, 1)
    assert unit.writes[-1] == port.Write(1, 0, 1, False)


def test_window_is_counted_in_pairs():
    unit = transmitter(credits=2000)
    send_packet(unit, 0, 1)
    send_packet(unit, 0, 2)
    for _ in range(int((1023 - 3) / 16)):
        send_packet(unit, 0, 16)
    while unit.next_flit < 1023:
        send_packet(unit, 0, 1)
    # flit 1023 is in pair 511, the last pair fewer than 512 ahead of pair 0
    assert unit.send(fabric_packet(0, 2)[0]) is not None
    assert unit.blocked(fabric_packet(0, 2)[1]) == "window"
    # acknowledging the one-flit packet 0 leaves packet 1's head in pair 0
    unit.take_ack(Ack(False, 0))
    assert unit.oldest_pair() == 0 and unit.blocked(fabric_packet(0, 2)[1]) == "window"
    unit.take_ack(Ack(False, 1))
    assert unit.oldest_pair() == 1 and unit.blocked(fabric_packet(0, 2)[1]) is None


def test_sequence_table_holds_128_packets():
    unit = transmitter(credits=1000)
    for _ in range(128):
        send_packet(unit, 0, 1)
    assert unit.blocked(fabric_packet(0, 1)[0]) == "table"
    unit.take_ack(Ack(False, 0))
    assert unit.blocked(fabric_packet(0, 1)[0]) is None


def test_transmit_credit_is_spent_per_flit():
    unit = transmitter(credits=0)
    assert unit.send(fabric_packet(4, 1)[0]) is None
    unit.give_credits([4, 4])
    send_packet(unit, 4, 2)
    assert unit.credits[4] == 0
    with pytest.raises(AssertionError):
        unit.give_credits([1, 2, 3])


def test_ack_releases_through_and_ignores_numbers_not_outstanding():
    unit = transmitter()
    for _ in range(4):
        send_packet(unit, 0, 1)
    unit.take_ack(Ack(False, 9))
    assert list(unit.table) == [0, 1, 2, 3]
    unit.take_ack(Ack(False, 1))
    assert list(unit.table) == [2, 3]
    unit.take_ack(Ack(False, 1))
    assert list(unit.table) == [2, 3]


def replay_all(unit):
    sent = []
    while unit.replay_queue:
        result = unit.send_replay()
        assert result is not None
        sent.append(result)
    return sent


REPLAY_CASES = [[1, 2, 3, 1], [2, 2, 2], [3, 1, 1, 4], [1], [5, 16, 1], [1, 1, 1, 1, 2]]


@pytest.mark.parametrize("lengths,nacked", [(lengths, nacked) for lengths in REPLAY_CASES for nacked in range(len(lengths))])
def test_replay_after_nack_from_any_packet(lengths, nacked):
    unit = transmitter()
    first = [send_packet(unit, packet % 8, length, seed=packet) for packet, length in enumerate(lengths)]
    unit.take_ack(Ack(True, nacked))
    assert list(unit.table) == list(range(nacked, len(lengths)))
    assert unit.blocked(fabric_packet(0, 1)[0]) == "replay"
    replayed = replay_all(unit)
    expected = [sent for packet in first[nacked:] for sent in packet]
    assert [s.number for s in replayed] == [s.number for s in expected]
    assert [s.flit for s in replayed] == [s.flit for s in expected]
    assert not unit.replaying


def test_replay_from_head_in_second_half_of_pair():
    unit = transmitter()
    send_packet(unit, 0, 1)
    second = send_packet(unit, 1, 2)
    unit.take_ack(Ack(False, 0))
    unit.take_ack(Ack(True, 1))
    replayed = replay_all(unit)
    assert [s.number for s in replayed] == [1, 2]
    assert replayed[0].flit.head and replayed[-1].flit.tail
    assert [s.flit for s in replayed] == [s.flit for s in second]


def test_odd_flit_written_alone_in_drain_and_again_with_partner():
    unit = transmitter()
    first = send_packet(unit, 0, 3)
    unit.take_ack(Ack(True, 0))
    assert unit.writes[-1] == port.Write(1, 0, 1, True)
    replayed = replay_all(unit)
    assert [s.flit for s in replayed] == [s.flit for s in first]
    later = send_packet(unit, 0, 1)
    assert unit.writes[-1] == port.Write(1, 0, 1, False)
    unit.take_ack(Ack(True, 0))
    again = replay_all(unit)
    assert [s.flit for s in again] == [s.flit for s in first + later]


def test_replay_reads_one_pair_per_bank_per_half_cycle():
    unit = transmitter()
    send_packet(unit, 0, 1)
    send_packet(unit, 0, 8)
    unit.take_ack(Ack(False, 0))
    unit.take_ack(Ack(True, 1))
    assert unit.replay_reads() == [[(0, 0), (1, 0)], [(0, 1), (1, 1)], [(0, 2)]]


def test_nack_during_replay_is_ignored():
    unit = transmitter()
    for _ in range(3):
        send_packet(unit, 0, 1)
    unit.take_ack(Ack(True, 0))
    unit.send_replay()
    unit.take_ack(Ack(True, 1))
    assert list(unit.table) == [0, 1, 2] and len(unit.replay_queue) == 2
    unit.take_ack(Ack(False, 0))
    assert list(unit.table) == [1, 2]


def corrupted_replay_link(timeout):
    # packets 0 to 2; packet 1 and then its first replayed copy arrive with bad CRCs
    sender = transmitter(timeout=timeout)
    receiver = port.Receiver()
    sent = [[s.flit for s in send_packet(sender, 0, 1, seed=n)] for n in range(3)]
    sender.take_ack(receiver.take(sent[0]).ack)
    first_nack = receiver.take(corrupt(sent[1])).ack
    assert receiver.take(sent[2]).ack is None
    sender.take_ack(first_nack)
    replayed = sender.send_replay().flit
    second_nack = receiver.take(corrupt([replayed])).ack
    assert second_nack == Ack(True, 1) and sender.replaying
    sender.take_ack(second_nack)
    assert receiver.take([sender.send_replay().flit]).ack is None
    assert not sender.replaying and list(sender.table) == [1, 2]
    return sender, receiver


def test_nack_ignored_during_replay_recovers_by_the_timer():
    sender, receiver = corrupted_replay_link(timeout=1)
    sender.tick(16)
    assert sender.timeouts == 1
    for sent in replay_all(sender):
        if sent.flit.tail:
            sender.take_ack(receiver.take([sent.flit]).ack)
    assert not sender.table and receiver.expected == 3


def test_nack_ignored_during_replay_stalls_without_the_timer():
    sender, receiver = corrupted_replay_link(timeout=0)
    sender.tick(100000)
    assert not sender.replaying and list(sender.table) == [1, 2] and receiver.expected == 1


def test_replay_timer():
    unit = transmitter(timeout=2)
    send_packet(unit, 0, 2)
    unit.tick(31)
    assert not unit.replaying
    unit.tick(1)
    assert unit.replaying and unit.timeouts == 1 and unit.replays == 1
    replay_all(unit)
    unit.take_ack(Ack(False, 0))
    unit.tick(100)
    assert unit.timeouts == 1


def test_replay_timer_restarts_on_release():
    unit = transmitter(timeout=1)
    send_packet(unit, 0, 1)
    send_packet(unit, 0, 1)
    unit.tick(15)
    unit.take_ack(Ack(False, 0))
    unit.tick(15)
    assert not unit.replaying
    unit.tick(1)
    assert unit.replaying


def test_replay_timeout_zero_stops_the_timer():
    unit = transmitter(timeout=0)
    send_packet(unit, 0, 1)
    unit.tick(100000)
    assert not unit.replaying


def test_replay_waits_for_the_tail_of_the_packet_in_progress():
    unit = transmitter()
    packet = fabric_packet(2, 3)
    first = [unit.send(flit) for flit in packet[:2]]
    unit.take_ack(Ack(True, 0))
    assert not unit.replaying
    last = unit.send(packet[2])
    assert last is not None and unit.replaying
    replayed = replay_all(unit)
    assert [s.flit for s in replayed] == [s.flit for s in first + [last]]


def fill_window(unit):
    # 1,023 flits outstanding: packet 0 alone, then packets of 16 flits
    send_packet(unit, 0, 1)
    while unit.next_flit + 16 <= 1023:
        send_packet(unit, 0, 16)
    while unit.next_flit < 1023:
        send_packet(unit, 0, 1)


def test_window_full_mid_packet_stalls_the_replay():
    # the specification's window rule: the lost packet 0 is never replayed
    unit = transmitter(credits=4000)
    fill_window(unit)
    packet = fabric_packet(1, 4)
    assert unit.send(packet[0]) is not None
    unit.tick(port.REPLAY_TIMEOUT_RESET * port.REPLAY_TIMER_UNIT)
    assert unit.replay_waiting == 0 and not unit.replaying
    assert unit.blocked(packet[1]) == "window"


def test_head_reserve_lets_the_replay_start():
    unit = transmitter(credits=4000)
    unit.head_reserve = True
    send_packet(unit, 0, 1)
    while unit.send(fabric_packet(0, 16)[0]) is not None:
        for flit in fabric_packet(0, 16)[1:]:
            assert unit.send(flit) is not None
    assert port.pair_of(unit.next_flit) >= 512 - 8
    unit.tick(port.REPLAY_TIMEOUT_RESET * port.REPLAY_TIMER_UNIT)
    assert unit.replaying and unit.replay_queue[0].number == 0


# Credit rules

def test_receive_credits_forwarded_then_buffered():
    credits = port.ReceiveCredits(buffer_flits=8)
    credits.grant(0, 2)
    given = credits.give([0, 0])
    assert given == [(0, "forwarded"), (0, "forwarded")]
    assert credits.give([0, 0]) == [(0, "buffered")]
    assert credits.take(0, tag=1) == "cut through"
    assert credits.take(0, tag=2) == "cut through"
    assert credits.take(0, tag=3) == "buffered"
    credits.grant(0, 1)
    assert credits.fabric == [1, 2, 3]


def test_receive_credits_two_per_cycle():
    credits = port.ReceiveCredits(buffer_flits=15)
    assert len(credits.give(list(range(8)))) == 2


def test_buffer_reserves_one_slot_per_vc():
    credits = port.ReceiveCredits(buffer_flits=10)
    kinds = []
    for _ in range(4):
        kinds += credits.give([0, 0])
    assert kinds.count((0, "buffered")) == 3
    for vc in range(1, 8):
        assert credits.give([vc]) == [(vc, "buffered")]
    assert credits.buffer_held() == 10


def test_flits_leave_in_order_within_a_vc():
    credits = port.ReceiveCredits(buffer_flits=8)
    credits.give([5])
    credits.take(5, tag=1)
    credits.grant(5, 3)
    assert credits.give([5]) == [(5, "forwarded")]
    credits.take(5, tag=2)
    assert credits.fabric == [1, 2]


def test_discarded_flit_credit_is_returned():
    credits = port.ReceiveCredits(buffer_flits=8)
    credits.give([1])
    assert credits.take(1, discarded=True) == "returned"
    assert credits.give([]) == [(1, "returned")]


def test_phy_ready_fall_drops_adapter_credits():
    credits = port.ReceiveCredits(buffer_flits=8)
    credits.grant(0, 4)
    credits.give([0, 1])
    credits.set_ready(False)
    assert credits.give([0]) == []
    assert credits.buffer_held() == 0 and credits.forwarded == [0] * 8
    credits.arbiter_ready_fell()
    credits.grant(0, 4)
    assert credits.balance == [0] * 8


def test_arbiter_request_counts():
    assert port.arbiter_request(balance=3, wanted=12) == 8
    assert port.arbiter_request(balance=3, wanted=5) == 2
    assert port.arbiter_request(balance=6, wanted=5) == 0


def test_egress_buffer_and_vc_limit():
    egress = port.EgressCredits()
    for _ in range(9):
        egress.take(Flit(0, vc=0))
    assert not egress.fabric_may_send(0) and egress.fabric_may_send(1)
    for _ in range(7):
        egress.take(Flit(0, vc=1))
    assert egress.balance == 0 and egress.held() == 16
    egress.leave(0)
    assert egress.fabric_may_send(0)


# End to end over a lossy link

def content(flits):
    return [flit.data & ~0xFFFF & ~(port.CRC_MASK << 96) for flit in flits]


@pytest.mark.parametrize("seed", range(20))
def test_lossy_link_delivers_every_packet_once_in_order(seed):
    generator = random.Random(seed)
    sender = transmitter(credits=10**6, timeout=1)
    receiver = port.Receiver()
    delivered = []
    packets = [fabric_packet(generator.randrange(8), generator.randint(1, 4), seed=n) for n in range(40)]
    pending = [flit for packet in packets for flit in packet]
    wire = []
    for _ in range(20000):
        if sender.replaying:
            sent = sender.send_replay()
            if sent:
                wire.append(sent.flit)
        elif pending and sender.send(pending[0]):
            pending.pop(0)
        sender.tick()

        if wire and wire[-1].tail:
            packet = [f for f in wire]
            wire = []
            if generator.random() < 0.1:
                continue
            if generator.random() < 0.1:
                packet = corrupt(packet, generator.randrange(len(packet)))
            result = receiver.take(packet)
            if result.accepted and result.verdict != "bad":
                delivered.append(content(result.fabric))
            if result.ack and generator.random() > 0.1:
                sender.take_ack(result.ack)
        if not pending and not sender.table:
            break
    assert not sender.table
    expected = [content(packet) for packet in packets]
    assert delivered == expected
