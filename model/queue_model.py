#!/usr/bin/env python3
import random
from collections import deque

SEED = 7
CYCLES = 40000
WARMUP = 1000

# Loop delays in clock edges
QUEUE_RETURN = 2      # shard issue edge to the first dispatch edge that may use the credit
RESULT_RETURN = 1     # merge output edge to the first dispatch edge that may use the credit
SWEEP_RETURN = 5      # shard issue edge of a sweep to the return of its unused retransmit credits
ISSUE_TO_MERGE = 4    # shard issue edge to the merge input register
ISSUE_TO_RTX = 5      # shard issue edge of a sweep to its first retransmit in the merge
SKID_DEPTH = 2
RTX_CREDITS = 4
SWEEP_WAIT = 4

# Shards, queue entries, result credits, sweep interval, chance that a way expires at a sweep
CONFIGS = [
    (8, 2, 2, 64, 1.0),
    (8, 3, 8, 64, 1.0),
    (8, 4, 8, 64, 1.0),
    (8, 6, 8, 64, 0.0),
    (8, 6, 8, 64, 1.0),
    (8, 6, 8, 16, 1.0),
    (8, 8, 12, 64, 1.0),
    (7, 6, 8, 64, 1.0),
    (7, 12, 12, 64, 1.0),
    (6, 4, 8, 64, 1.0),
    (6, 6, 8, 64, 1.0),
    (6, 8, 12, 64, 1.0),
    (6, 12, 12, 64, 0.0),
    (6, 12, 12, 64, 1.0),
    (6, 12, 12, 16, 1.0),
]


def hash_shard(key, shards):
    mix = (key >> 8) & 0xFF
    mix ^= ((key & 0xF) << 4) | ((key >> 4) & 0xF)
    mix ^= (((key >> 16) & 0x1F) << 3) | ((key >> 21) & 0x7)
    return (mix * shards) >> 8


class Shard:

    def __init__(self):
        self.arriving = deque()       # (edge, kind, accept edge)
        self.order = deque()          # (kind, accept edge), arrival order of both queues
        self.issue_history = 0        # bit k set: issued k+1 edges ago
        self.sweep_pending = False
        self.sweep_waited = 0
        self.staging_busy_until = 0
        self.peak_queue = 0


class Block:

    def __init__(self, shards, queue_depth, result_depth, interval, expiry, seed):
        self.random = random.Random(seed)
        self.shards = shards
        self.interval = interval
        self.expiry = expiry
        self.shard = [Shard() for _ in range(shards)]
        self.send_credit = [queue_depth] * shards
        self.ack_credit = [queue_depth] * shards
        self.result_credit = [result_depth] * shards
        self.rtx_credit = [RTX_CREDITS] * shards
        self.send_skid = deque()      # (sequence, shard, accept edge)
        self.ack_skid = deque()
        self.send_ready = True
        self.ack_ready = True
        self.events = {}
        self.merge = deque()          # (arrival edge, shard, accept edge)
        self.rtx_buffer = deque()     # (arrival edge, shard)
        self.rtx_output = None
        self.sweep_count = 0
        self.sweep_due = False
        self.stopped_cycles = 0
        self.retransmits = 0
        self.accepted_sends = 0
        self.accepted_acks = 0
        self.latency_min = None
        self.latency_max = 0
        self.latency_sum = 0
        self.results = 0
        self.peak_merge = 0
        self.offering = True
        self.warmup = WARMUP

    def schedule(self, edge, item):
        self.events.setdefault(edge, []).append(item)

    def apply_events(self, edge):
        for kind, index, value in self.events.pop(edge, ()):
            if kind == "send":
                self.send_credit[index] += value
            elif kind == "ack":
                self.ack_credit[index] += value
            elif kind == "result":
                self.result_credit[index] += value
            elif kind == "rtx":
                self.rtx_credit[index] += value
            elif kind == "merge":
                self.merge.append((edge, index, value))
            elif kind == "retransmit":
                self.rtx_buffer.append((edge, index))
            elif kind == "sweep":
                self.shard[index].sweep_pending = True
                self.shard[index].sweep_waited = 0

    def order_blocked(self, head, other, other_head_goes):
        for position, entry in enumerate(other):
            if entry[0] > head[0]:
                break
            if position == 0 and other_head_goes:
                continue
            if entry[1] == head[1]:
                return True
        return False

    def dispatch(self, edge):
        send_head = self.send_skid[0] if self.send_skid else None
        ack_head = self.ack_skid[0] if self.ack_skid else None
        send_go = False
        ack_go = False

        # OLDER HEAD FIRST
        heads = []
        if send_head and ack_head:
            if ack_head[0] < send_head[0]:
                heads = ["ack", "send"]
            else:
                heads = ["send", "ack"]
        elif send_head:
            heads = ["send"]
        elif ack_head:
            heads = ["ack"]

        for kind in heads:
            if kind == "send":
                target = send_head[1]
                if self.order_blocked(send_head, self.ack_skid, ack_go):
                    continue
                if self.send_credit[target] == 0 or self.result_credit[target] == 0:
                    continue
                send_go = True
            else:
                target = ack_head[1]
                if self.order_blocked(ack_head, self.send_skid, send_go):
                    continue
                if self.ack_credit[target] == 0:
                    continue
                ack_go = True

        # ENTER HASH REGISTER
        entering = []
        if send_go:
            entry = self.send_skid.popleft()
            self.send_credit[entry[1]] -= 1
            self.result_credit[entry[1]] -= 1
            entering.append((entry, "send"))
        if ack_go:
            entry = self.ack_skid.popleft()
            self.ack_credit[entry[1]] -= 1
            entering.append((entry, "ack"))

        # Same-cycle pair for one shard: the older goes first, as the order bit tells the shard.
        entering.sort()
        for entry, kind in entering:
            self.shard[entry[1]].arriving.append((edge + 2, kind, entry[2]))

    def sweeper(self, edge, measuring):
        if not self.sweep_due:
            self.sweep_count += 1
            if self.sweep_count >= self.interval:
                self.sweep_due = True
        if not self.sweep_due:
            return
        if min(self.rtx_credit) < RTX_CREDITS:
            if measuring:
                self.stopped_cycles += 1
            return
        for index in range(self.shards):
            self.rtx_credit[index] -= RTX_CREDITS
            self.schedule(edge + 2, ("sweep", index, 0))
        self.sweep_due = False
        self.sweep_count = 0

    def shard_step(self, edge, index):
        shard = self.shard[index]
        while shard.arriving and shard.arriving[0][0] == edge:
            _, kind, accepted = shard.arriving.popleft()
            shard.order.append((kind, accepted))
        shard.peak_queue = max(shard.peak_queue, len(shard.order))
        history = shard.issue_history
        shard.issue_history = (history << 1) & 0x7
        if history & 0b101:
            if shard.sweep_pending:
                shard.sweep_waited += 1
            return

        # SWEEP OR REQUEST
        take_sweep = (shard.sweep_pending
                      and edge >= shard.staging_busy_until
                      and (not shard.order or shard.sweep_waited >= SWEEP_WAIT))
        if take_sweep:
            shard.sweep_pending = False
            shard.sweep_waited = 0
            shard.issue_history |= 1
            expired = sum(1 for _ in range(4) if self.random.random() < self.expiry)
            self.schedule(edge + SWEEP_RETURN, ("rtx", index, RTX_CREDITS - expired))
            for way in range(expired):
                self.schedule(edge + ISSUE_TO_RTX + way, ("retransmit", index, 0))
            shard.staging_busy_until = edge + ISSUE_TO_RTX - 1 + expired
            return
        if shard.sweep_pending:
            shard.sweep_waited += 1
        if not shard.order:
            return
        kind, accepted = shard.order.popleft()
        shard.issue_history |= 1
        if kind == "send":
            self.schedule(edge + QUEUE_RETURN, ("send", index, 1))
            self.schedule(edge + ISSUE_TO_MERGE, ("merge", index, accepted))
        else:
            self.schedule(edge + QUEUE_RETURN, ("ack", index, 1))

    def merge_step(self, edge, measuring):
        if self.merge and self.merge[0][0] < edge:
            _, index, accepted = self.merge.popleft()
            self.schedule(edge + RESULT_RETURN, ("result", index, 1))
            latency = edge + 1 - accepted
            if measuring:
                self.results += 1
                self.latency_sum += latency
                self.latency_max = max(self.latency_max, latency)
                if self.latency_min is None or latency < self.latency_min:
                    self.latency_min = latency
        self.peak_merge = max(self.peak_merge, len(self.merge))

        # RETRANSMIT PORT, RTX_READY ALWAYS HIGH
        if self.rtx_output is not None:
            if measuring:
                self.retransmits += 1
            self.schedule(edge + RESULT_RETURN, ("rtx", self.rtx_output, 1))
            self.rtx_output = None
        if self.rtx_buffer and self.rtx_buffer[0][0] < edge:
            self.rtx_output = self.rtx_buffer.popleft()[1]

    def step(self, edge):
        measuring = edge >= self.warmup
        self.apply_events(edge)
        self.merge_step(edge, measuring)
        self.sweeper(edge, measuring)
        self.dispatch(edge)

        # ACCEPT
        if self.offering and self.ack_ready:
            key = self.random.getrandbits(24)
            self.ack_skid.append((2 * edge, hash_shard(key, self.shards), edge))
            if measuring:
                self.accepted_acks += 1
        if self.offering and self.send_ready:
            key = self.random.getrandbits(24)
            self.send_skid.append((2 * edge + 1, hash_shard(key, self.shards), edge))
            if measuring:
                self.accepted_sends += 1
        self.send_ready = len(self.send_skid) < SKID_DEPTH
        self.ack_ready = len(self.ack_skid) < SKID_DEPTH

        for index in range(self.shards):
            self.shard_step(edge, index)


def run(shards, queue_depth, result_depth, interval, expiry, seed):
    block = Block(shards, queue_depth, result_depth, interval, expiry, seed)
    for edge in range(CYCLES):
        block.step(edge)
    measured = CYCLES - WARMUP
    return {
        "send": 100.0 * block.accepted_sends / measured,
        "ack": 100.0 * block.accepted_acks / measured,
        "latency": (block.latency_min, block.latency_sum / max(block.results, 1), block.latency_max),
        "queue_peak": max(shard.peak_queue for shard in block.shard),
        "merge_peak": block.peak_merge,
        "retransmits": 100.0 * block.retransmits / measured,
        "stopped": 100.0 * block.stopped_cycles / measured,
    }


def lone_send_latency(shards, start):
    block = Block(shards, 6, 8, 64, 0.0, SEED)
    block.offering = False
    block.warmup = 0
    for edge in range(start + 20):
        block.step(edge)
        if edge == start:
            block.send_skid.append((2 * edge + 1, 0, edge))
    return block.latency_min


def main():
    idle = [lone_send_latency(8, start) for start in (200, 201, 203)]
    print(f"Lone send into an idle block, result sampled at edge {idle} after accept")
    print()

    # RST SIMPLE TABLE
    header = ("shards", "queue", "result", "sweep", "expiry", "send %", "ack %",
              "latency", "queue pk", "merge pk", "rtx/100", "stopped %")
    widths = [max(len(name), 9) for name in header]
    widths[7] = 12
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(f"{name:<{width}}" for name, width in zip(header, widths)).rstrip())
    print(rule)
    for shards, queue_depth, result_depth, interval, expiry in CONFIGS:
        figures = run(shards, queue_depth, result_depth, interval, expiry, SEED)
        low, mean, high = figures["latency"]
        row = (shards, queue_depth, result_depth, interval, f"{expiry:.1f}",
               f"{figures['send']:.2f}", f"{figures['ack']:.2f}",
               f"{low}/{mean:.1f}/{high}", figures["queue_peak"],
               figures["merge_peak"], f"{figures['retransmits']:.1f}",
               f"{figures['stopped']:.1f}")
        print(" ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
