"""Transaction-level reference model of one Lanai-SLR port."""

from __future__ import annotations

from collections import OrderedDict
from dataclasses import dataclass, field, replace

SEQ_MOD = 4096
DUPLICATE_RANGE = 2048
FLIT_MOD = 2048
PAIR_MOD = FLIT_MOD // 2
WINDOW_PAIRS = 512
SRAM_WORDS = 256
SEQUENCE_TABLE = 128
MAX_PACKET_FLITS = 16
VCS = 8
EGRESS_FLITS = 16
EGRESS_VC_LIMIT = 9
CREDITS_PER_CYCLE = 2
GRANT_MAX = 8
REPLAY_TIMEOUT_RESET = 64
REPLAY_TIMER_UNIT = 16

# A head sent with room for 8 more pairs lets its packet finish without an ack.
HEAD_RESERVE_FLITS = MAX_PACKET_FLITS

FLIT_MASK = (1 << 128) - 1
CRC_SHIFT = 96
CRC_MASK = 0xFFFFFFFF
HEAD_FIELD_MASK = 0xFFFF


# CRC-32C

def _crc_table() -> list[int]:
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


_CRC_TABLE = _crc_table()


def crc32c(data: bytes) -> int:
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ _CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


# Flits and packets

@dataclass(frozen=True)
class Flit:
    data: int
    head: bool = False
    tail: bool = False
    poison: bool = False
    vc: int = 0

    @property
    def seq(self) -> int:
        return self.data & 0xFFF

    @property
    def head_vc(self) -> int:
        return (self.data >> 12) & 0x7

    @property
    def crc(self) -> int:
        return (self.data >> CRC_SHIFT) & CRC_MASK


def flit_bytes(data: int) -> bytes:
    return (data & FLIT_MASK).to_bytes(16, "little")


def packet_bytes(flits: list[Flit]) -> bytes:
    body = b"".join(flit_bytes(flit.data) for flit in flits[:-1])
    return body + flit_bytes(flits[-1].data)[:12]


def packet_crc(flits: list[Flit]) -> int:
    return crc32c(packet_bytes(flits))


def with_crc(data: int, crc: int) -> int:
    return (data & ~(CRC_MASK << CRC_SHIFT) & FLIT_MASK) | (crc << CRC_SHIFT)


def with_head_fields(data: int, seq: int, vc: int) -> int:
    return (data & ~HEAD_FIELD_MASK & FLIT_MASK) | (vc << 12) | (seq % SEQ_MOD)


def seal(flits: list[Flit], poisoned: bool = False) -> list[Flit]:
    """Write the packet CRC into the tail, inverted for a packet poisoned upstream."""
    crc = packet_crc(flits)
    if poisoned:
        crc ^= CRC_MASK
    tail = replace(flits[-1], data=with_crc(flits[-1].data, crc))
    return flits[:-1] + [tail]


def make_packet(seq: int, vc: int, payloads: list[int], poisoned: bool = False) -> list[Flit]:
    """Build a packet as it appears on the PHY bus."""
    assert 1 <= len(payloads) <= MAX_PACKET_FLITS
    flits = []
    for index, payload in enumerate(payloads):
        data = payload & FLIT_MASK
        if index == 0:
            data = with_head_fields(data, seq, vc)
        flits.append(Flit(data, head=index == 0, tail=index == len(payloads) - 1, vc=vc))
    return seal(flits, poisoned)


def crc_verdict(flits: list[Flit]) -> str:
    crc = packet_crc(flits)
    if flits[-1].crc == crc:
        return "good"
    if flits[-1].crc == crc ^ CRC_MASK:
        return "poisoned"
    return "bad"


def split_packets(flits: list[Flit]) -> list[list[Flit]]:
    """Cut a flit stream into packets, checking the framing rules."""
    packets: list[list[Flit]] = []
    current: list[Flit] | None = None
    for flit in flits:
        if flit.head:
            if current is not None:
                raise ValueError("head inside a packet")
            current = []
        elif current is None:
            raise ValueError("flit outside a packet")
        current.append(flit)
        if len(current) > MAX_PACKET_FLITS:
            raise ValueError("packet longer than 16 flits")
        if flit.tail:
            packets.append(current)
            current = None
    if current is not None:
        raise ValueError("stream ends inside a packet")
    return packets


# Egress numbering

def pair_of(flit_number: int) -> int:
    return (flit_number % FLIT_MOD) // 2


def bank_of(flit_number: int) -> int:
    return pair_of(flit_number) % 2


def address_of(flit_number: int) -> int:
    return (pair_of(flit_number) // 2) % SRAM_WORDS


def half_of(flit_number: int) -> int:
    return flit_number % 2


# Acks and nacks

@dataclass(frozen=True)
class Ack:
    nack: bool
    seq: int


def merge_cycle(outcomes: list[Ack | None], pending: Ack | None = None) -> Ack | None:
    """One ack or nack per cycle: a later ack replaces an ack, never a nack."""
    for outcome in outcomes:
        if outcome is None:
            continue
        if pending is None or not pending.nack:
            pending = outcome
    return pending


# Receive check

@dataclass
class RxResult:
    accepted: bool
    ack: Ack | None
    fabric: list[Flit] = field(default_factory=list)
    verdict: str | None = None


class Receiver:
    def __init__(self) -> None:
        self.expected = 0
        self.discarding = False
        self.rx_packets = 0
        self.rx_crc_errors = 0
        self.rx_poisoned = 0

    def classify(self, seq: int) -> str:
        if seq == self.expected:
            return "expected"
        behind = (self.expected - seq) % SEQ_MOD
        if behind < DUPLICATE_RANGE:
            return "duplicate"
        return "ahead"

    def take(self, flits: list[Flit]) -> RxResult:
        seq = flits[0].seq
        kind = self.classify(seq)

        if kind == "duplicate":
            return RxResult(False, Ack(False, (self.expected - 1) % SEQ_MOD))
        if kind == "ahead":
            if self.discarding:
                return RxResult(False, None)
            self.discarding = True
            return RxResult(False, Ack(True, self.expected))

        # accepted flits cut through before the tail is checked
        self.expected = (self.expected + 1) % SEQ_MOD
        self.discarding = False
        verdict = crc_verdict(flits)
        fabric = list(flits)
        if verdict != "good":
            fabric[-1] = replace(fabric[-1], poison=True)
        if verdict == "bad":
            self.rx_crc_errors += 1
            self.expected = seq
            self.discarding = True
            return RxResult(True, Ack(True, seq), fabric, verdict)
        if verdict == "poisoned":
            self.rx_poisoned += 1
        self.rx_packets = (self.rx_packets + 1) % 65536
        return RxResult(True, Ack(False, seq), fabric, verdict)


# Transmit unit, sequence table and replay buffer

@dataclass
class SentFlit:
    number: int
    flit: Flit
    replayed: bool = False


@dataclass
class Write:
    bank: int
    address: int
    pair: int
    alone: bool


class Transmitter:
    def __init__(self, replay_timeout: int = REPLAY_TIMEOUT_RESET, head_reserve: bool = False) -> None:
        self.head_reserve = head_reserve
        self.next_seq = 0
        self.next_flit = 0
        self.table: OrderedDict[int, int] = OrderedDict()
        self.in_packet: list[Flit] | None = None
        self.sram: dict[tuple[int, int], list[Flit | None]] = {}
        self.held: Flit | None = None
        self.writes: list[Write] = []
        self.credits = [0] * VCS
        self.replaying = False
        self.replay_waiting: int | None = None
        self.replay_queue: list[SentFlit] = []
        self.replay_timeout = replay_timeout
        self.timer = 0
        self.tx_packets = 0
        self.replays = 0
        self.timeouts = 0
        self.first_sent: dict[int, Flit] = {}

    # window and table

    def oldest_pair(self) -> int:
        if self.table:
            return pair_of(next(iter(self.table.values())))
        return pair_of(self.next_flit)

    def in_window(self, flit_number: int) -> bool:
        return (pair_of(flit_number) - self.oldest_pair()) % PAIR_MOD < WINDOW_PAIRS

    def outstanding(self, seq: int) -> bool:
        return seq in self.table

    def blocked(self, flit: Flit) -> str | None:
        if self.replaying or (self.replay_waiting is not None and self.in_packet is None):
            return "replay"
        if self.credits[flit.vc] == 0:
            return "credit"
        if not self.in_window(self.next_flit):
            return "window"
        if flit.head and self.head_reserve and not self.in_window(self.next_flit + HEAD_RESERVE_FLITS):
            return "window"
        if flit.head and len(self.table) >= SEQUENCE_TABLE:
            return "table"
        return None

    # new flits

    def send(self, flit: Flit) -> SentFlit | None:
        """Send one fabric flit for the first time, or return None if it must wait."""
        if self.blocked(flit) is not None:
            return None
        if flit.head:
            assert self.in_packet is None, "fabric head inside a packet"
            seq = self.next_seq
            self.next_seq = (seq + 1) % SEQ_MOD
            self.table[seq] = self.next_flit
            if len(self.table) == 1:
                self.timer = 0
            self.in_packet = []
            flit = replace(flit, data=with_head_fields(flit.data, seq, flit.vc))
        assert self.in_packet is not None, "fabric flit outside a packet"

        if flit.tail:
            flit = seal(self.in_packet + [replace(flit, poison=False)], flit.poison)[-1]
            self.in_packet = None
            self.tx_packets = (self.tx_packets + 1) % 65536
        else:
            self.in_packet.append(flit)
        flit = replace(flit, poison=False)

        number = self.next_flit
        self.next_flit = (number + 1) % FLIT_MOD
        self.credits[flit.vc] -= 1
        self.first_sent[number] = flit
        self.pack(number, flit)

        if self.replay_waiting is not None and self.in_packet is None:
            self._begin_replay(self.replay_waiting)
        return SentFlit(number, flit)

    def pack(self, number: int, flit: Flit) -> None:
        if half_of(number) == 0:
            self.held = flit
            return
        self._write(number - 1, [self.held, flit], alone=False)
        self.held = None

    def _write(self, first: int, halves: list[Flit | None], alone: bool) -> None:
        key = (bank_of(first), address_of(first))
        self.writes.append(Write(key[0], key[1], pair_of(first), alone))
        self.sram[key] = list(halves)

    # acks, nacks and the timer

    def take_ack(self, ack: Ack) -> None:
        if not self.outstanding(ack.seq):
            return
        if not ack.nack:
            self._release_through(ack.seq)
            self.timer = 0
            return
        if self.replaying or self.replay_waiting is not None:
            return
        self._release_before(ack.seq)
        self.start_replay()

    def tick(self, cycles: int = 1) -> None:
        for _ in range(cycles):
            if not self.table or self.replay_timeout == 0:
                self.timer = 0
                continue
            self.timer += 1
            if self.timer >= self.replay_timeout * REPLAY_TIMER_UNIT:
                if not self.replaying and self.replay_waiting is None:
                    self.timeouts += 1
                    self.start_replay()
                self.timer = 0

    def _release_through(self, seq: int) -> None:
        while self.table:
            oldest = next(iter(self.table))
            del self.table[oldest]
            if oldest == seq:
                break

    def _release_before(self, seq: int) -> None:
        while self.table and next(iter(self.table)) != seq:
            del self.table[next(iter(self.table))]

    # replay

    def start_replay(self) -> None:
        """Replay from the oldest outstanding packet, once the packet in progress has its tail."""
        self.replays += 1
        self.timer = 0
        self.replay_waiting = next(iter(self.table))
        if self.in_packet is None:
            self._begin_replay(self.replay_waiting)

    def _begin_replay(self, seq: int) -> None:
        self.replay_waiting = None
        if seq not in self.table:
            return

        # drain: the last odd flit is written alone, its partner rewrites the pair later
        if half_of(self.next_flit) == 1:
            self._write(self.next_flit - 1, [self.held, None], alone=True)

        heads = list(self.table.values())
        start = self.table[seq]
        count = (self.next_flit - start) % FLIT_MOD
        self.replay_queue = []
        for offset in range(count):
            number = (start + offset) % FLIT_MOD
            word = self.sram[(bank_of(number), address_of(number))]
            stored = word[half_of(number)]
            assert stored is not None, "replay reads an unwritten half"
            following = (number + 1) % FLIT_MOD
            is_head = number in heads
            is_tail = following in heads or (following == self.next_flit and self.in_packet is None)
            self.replay_queue.append(SentFlit(number, replace(stored, head=is_head, tail=is_tail), True))
        self.replaying = bool(self.replay_queue)

    def replay_reads(self) -> list[list[tuple[int, int]]]:
        """SRAM reads of the running replay, one pair per bank in each half cycle."""
        pairs = []
        for sent in self.replay_queue:
            pair = pair_of(sent.number)
            if not pairs or pairs[-1] != pair:
                pairs.append(pair)
        reads: list[list[tuple[int, int]]] = []
        for pair in pairs:
            read = (pair % 2, (pair // 2) % SRAM_WORDS)
            if not reads or any(bank == read[0] for bank, _ in reads[-1]):
                reads.append([])
            reads[-1].append(read)
        return reads

    def send_replay(self) -> SentFlit | None:
        """Send the next replayed flit, spending a transmit credit of its VC."""
        if not self.replay_queue:
            return None
        sent = self.replay_queue[0]
        if self.credits[sent.flit.vc] == 0:
            return None
        self.credits[sent.flit.vc] -= 1
        self.replay_queue.pop(0)
        if not self.replay_queue:
            self.replaying = False
        return sent

    def give_credits(self, vcs: list[int]) -> None:
        assert len(vcs) <= CREDITS_PER_CYCLE
        for vc in vcs:
            self.credits[vc] += 1

    def phy_ready_fell(self) -> None:
        self.credits = [0] * VCS


# Credit counters

class ReceiveCredits:
    """Receive credits held by the adapter, each backed by a fabric credit or a buffer slot."""

    def __init__(self, buffer_flits: int = 14) -> None:
        assert VCS <= buffer_flits
        self.buffer_flits = buffer_flits
        self.balance = [0] * VCS
        self.forwarded = [0] * VCS
        self.buffered = [0] * VCS
        self.waiting: list[list[int]] = [[] for _ in range(VCS)]
        self.returned: list[int] = []
        self.fabric: list[int] = []
        self.ready = True

    def slots_used(self, vc: int) -> int:
        return self.buffered[vc] + len(self.waiting[vc])

    def shared_used(self) -> int:
        return sum(max(0, self.slots_used(vc) - 1) for vc in range(VCS))

    def slot_free(self, vc: int) -> bool:
        if self.slots_used(vc) == 0:
            return True
        return self.shared_used() < self.buffer_flits - VCS

    def give(self, wanted: list[int]) -> list[tuple[int, str]]:
        """Credits returned this cycle: discarded flits' credits first, then new ones."""
        given: list[tuple[int, str]] = []
        if not self.ready:
            return given
        while self.returned and len(given) < CREDITS_PER_CYCLE:
            given.append((self.returned.pop(0), "returned"))
        for vc in wanted:
            if len(given) == CREDITS_PER_CYCLE:
                break
            # a forwarded credit never overtakes a flit that may still wait
            if self.balance[vc] > self.forwarded[vc] and self.buffered[vc] == 0 and not self.waiting[vc]:
                self.forwarded[vc] += 1
                given.append((vc, "forwarded"))
            elif self.slot_free(vc):
                self.buffered[vc] += 1
                given.append((vc, "buffered"))
        return given

    def grant(self, vc: int, count: int) -> None:
        """A grant sampled while the port is ready; one sampled with arb_ready low is dropped."""
        assert 1 <= count <= GRANT_MAX
        if not self.ready:
            return
        self.balance[vc] += count
        self._drain(vc)

    def take(self, vc: int, tag: int = 0, discarded: bool = False) -> str:
        """A flit arrives on a credit of its VC."""
        assert self.forwarded[vc] + self.buffered[vc] > 0, "flit without a credit"
        if discarded:
            self.returned.append(vc)
            return "returned"
        if self.forwarded[vc]:
            self.forwarded[vc] -= 1
            self.balance[vc] -= 1
            self.fabric.append(tag)
            return "cut through"
        self.buffered[vc] -= 1
        if not self.waiting[vc] and self.balance[vc] > self.forwarded[vc]:
            self.balance[vc] -= 1
            self.fabric.append(tag)
            return "cut through"
        self.waiting[vc].append(tag)
        return "buffered"

    def _drain(self, vc: int) -> None:
        while self.waiting[vc] and self.balance[vc] > self.forwarded[vc]:
            self.balance[vc] -= 1
            self.fabric.append(self.waiting[vc].pop(0))

    def buffer_held(self) -> int:
        return sum(self.slots_used(vc) for vc in range(VCS))

    def set_ready(self, ready: bool) -> None:
        """phy_rx_ready: when it falls the adapter drops its credits and their backing is freed."""
        if not ready:
            self.forwarded = [0] * VCS
            self.buffered = [0] * VCS
            self.returned = []
        self.ready = ready

    def arbiter_ready_fell(self) -> None:
        """The arbiter takes back the whole balance, after phy_rx_ready has fallen."""
        assert not self.ready and not any(self.forwarded), "forwarded credits would lose their backing"
        self.balance = [0] * VCS


def arbiter_request(balance: int, wanted: int) -> int:
    """Count of a request: credits beyond the balance held, 1 to 8, or 0 for none."""
    return max(0, min(GRANT_MAX, wanted - balance))


class EgressCredits:
    """Egress buffer slots as the fabric sees them."""

    def __init__(self) -> None:
        self.balance = EGRESS_FLITS
        self.in_flight = [0] * VCS
        self.queues: list[list[Flit]] = [[] for _ in range(VCS)]

    def fabric_may_send(self, vc: int) -> bool:
        return self.balance > 0 and self.in_flight[vc] < EGRESS_VC_LIMIT

    def take(self, flit: Flit) -> None:
        assert self.fabric_may_send(flit.vc), "fabric sent without a credit"
        self.balance -= 1
        self.in_flight[flit.vc] += 1
        self.queues[flit.vc].append(flit)

    def leave(self, vc: int) -> Flit:
        flit = self.queues[vc].pop(0)
        self.balance += 1
        self.in_flight[vc] -= 1
        return flit

    def held(self) -> int:
        return sum(len(queue) for queue in self.queues)
