# Biebrza-SRC transaction model over a testbench run

import bisect
import heapq
from dataclasses import dataclass, field

import biebrza_model as M

# Latency bounds of an implementation, in core cycles. The specification
# leaves these free. They only decide which outcomes the testbench must accept
# as either, and are taken wide.
WRITE_MAX = 400
ENGINE_WAIT = 800
BACKLOG_STEP = 600
COMPUTE = 300
ASSEMBLE = 300
PIPELINE = 12
FRAME_GAP = 8
INFINITY = 1 << 62

SLOTS = 8

# Latency hypotheses (sample write, engine wait, computation, assembly, share
# of frm_ready cycles used while it is random, engine cycles per instant in a
# backlog). Frames that are kept and sent
# in every hypothesis are required; the others are optional.
FAST = (2, 10, 140, 40, 1.0, 130)
MIDDLE = (60, 200, 200, 120, 0.8, 300)
SLOW = (WRITE_MAX, ENGINE_WAIT, COMPUTE, ASSEMBLE, 0.5, BACKLOG_STEP)
SKEW_UP = (60, 0, 200, 120, 0.8, 300)
SKEW_DOWN = (60, 400, 200, 120, 0.8, 300)
LATENCIES = [FAST, MIDDLE, SLOW, SKEW_UP, SKEW_DOWN]
SKEWED = {SKEW_UP: 1, SKEW_DOWN: -1}
ENGINE_SKEW = 200


class Ptp:
    """PTP time driven by the testbench, in whole nanoseconds."""

    def __init__(self, sec, ns, cycle=0):
        self.bases = [(cycle, sec * M.NS_PER_SECOND + ns)]

    def set(self, cycle, sec, ns):
        self.bases.append((cycle, sec * M.NS_PER_SECOND + ns))
        self.bases.sort()

    def base(self, cycle):
        index = bisect.bisect_right([b[0] for b in self.bases], cycle) - 1
        return self.bases[index]

    def at(self, cycle):
        start, total = self.base(cycle)
        return total + (40 * (cycle - start)) // 3

    def step_cycles(self):
        return [b[0] for b in self.bases[1:]]


class Schedule:
    """A value that changes at given cycles."""

    def __init__(self, initial):
        self.changes = [(-1, initial)]

    def set(self, cycle, value):
        self.changes.append((cycle, value))
        self.changes.sort(key=lambda c: c[0])

    def at(self, cycle):
        index = bisect.bisect_right([c[0] for c in self.changes], cycle) - 1
        return self.changes[index][1]


def grid(ptp, start, end):
    """Return the firings (cycle, instant) and the cycles of grid restarts."""
    firings = []
    restarts = []
    steps = [c for c in ptp.step_cycles() if start < c < end]
    instant = M.first_instant_at_or_after(ptp.at(start))
    cycle = start
    step_index = 0
    while cycle < end:
        segment_end = steps[step_index] if step_index < len(steps) else end
        base_cycle, base_ns = ptp.base(cycle)
        need = -(-M.instant_t3(instant) // 3) - base_ns
        fire = max(cycle, base_cycle + max(0, -(-3 * need // 40)))
        if fire < segment_end:
            firings.append((fire, instant))
            instant += 1
            cycle = fire + 1
            continue
        if segment_end >= end:
            break

        # Check a step of PTP time
        cycle = segment_end
        step_index += 1
        now3 = 3 * ptp.at(cycle)
        next3 = M.instant_t3(instant)
        if next3 - now3 > M.GRID_T3 or now3 - next3 > M.GRID_T3:
            instant = M.first_instant_at_or_after(ptp.at(cycle))
            restarts.append(cycle)
    return firings, restarts


@dataclass
class Sample:
    number: int
    cycle: int
    timestamp: int
    run_start: int
    complete: bool = False
    broken: bool = False
    next_channel: int = 1
    last_cycle: int = 0


@dataclass
class StreamConfig:
    noasdu: int = 1
    test: bool = False
    svid: bytes = b""
    svid_len: int = 34
    appid: int = 0x4000
    vlan: int = 0x8000
    dst_mac: tuple = (0x010C, 0xCD04_0000)

    def frames_per(self):
        return min(max(self.noasdu, 1), 4)

    def svid_octets(self):
        length = min(max(self.svid_len, 1), 34)
        padded = bytes(self.svid) + bytes(36)
        return list(padded[:length])


@dataclass
class Epoch:
    enable: int
    disable: int
    config: StreamConfig
    samples: list = field(default_factory=list)
    instants: list = field(default_factory=list)
    frames: list = field(default_factory=list)


@dataclass
class Instant:
    stream: int
    cycle: int
    instant: int
    smpcnt: int
    sync: int
    segment: int
    target: int = None
    position: int = None
    reloaded: bool = False
    settled: bool = False
    settled_after: bool = False
    error: int = None
    newest: int = None
    outcomes: set = field(default_factory=set)
    issue: tuple = None
    resolve: tuple = (0, 0)
    compute: tuple = None
    results: list = field(default_factory=list)
    ambiguous: str = ""


@dataclass
class Frame:
    stream: int
    instants: list
    octets: list = None
    alternatives: list = field(default_factory=list)
    words: int = 0
    attempt: str = "sure"
    discard: str = "sure"
    slot: str = "sure"
    ending: str = "sure"
    presence: str = "sure"
    discard_cycle: int = INFINITY


def combine(*states):
    if "no" in states:
        return "no"
    if "maybe" in states:
        return "maybe"
    return "sure"


class Run:
    """Stimulus of one testbench run and the model's view of it."""

    def __init__(self, name, sec, ns, end):
        self.name = name
        self.end = end
        self.ptp = Ptp(sec, ns)
        self.irq_clear = 0
        self.sync = Schedule(2)
        self.words = {s: [] for s in range(3)}
        self.epochs = {s: [] for s in range(3)}
        self.gains = {s: {c: Schedule((0x10000, 0x10000)) for c in range(8)} for s in range(3)}
        self.offsets = {s: {c: Schedule((0, 0)) for c in range(8)} for s in range(3)}
        self.ready = [(0, "always", 100)]
        self.kp = 4
        self.ki = 10
        self.latency = 0
        self.confrev = 1
        self.src_mac = (0, 0)
        self.prototype = None
        self.table = None
        self.restarts = []
        self.firings = []

    # Stimulus

    def add_word(self, stream, cycle, channel, data):
        self.words[stream].append((cycle, channel, data & 0xFF_FFFF))

    def enable(self, stream, cycle, disable, config):
        self.epochs[stream].append(Epoch(cycle, disable, config))

    def set_gain(self, stream, channel, start, finish, value):
        self.gains[stream][channel].set(start, (self.gain_at(stream, channel, start)[1], value))
        self.gains[stream][channel].set(finish, (value, value))

    def set_offset(self, stream, channel, start, finish, value):
        self.offsets[stream][channel].set(start, (self.offset_at(stream, channel, start)[1], value))
        self.offsets[stream][channel].set(finish, (value, value))

    def gain_at(self, stream, channel, cycle):
        return self.gains[stream][channel].at(cycle)

    def offset_at(self, stream, channel, cycle):
        return self.offsets[stream][channel].at(cycle)

    def set_ready(self, cycle, mode, percent=100):
        self.ready.append((cycle, mode, percent))
        self.ready.sort(key=lambda r: r[0])

    # Model

    def simulate(self, prototype):
        self.prototype = prototype
        self.table = M.phase_table(prototype)
        self.firings, self.restarts = grid(self.ptp, 0, self.end)
        self.ring = {s: {} for s in range(3)}
        for stream in range(3):
            self.words[stream].sort()
            self.input_stage(stream)
            for epoch in self.epochs[stream]:
                self.steer(stream, epoch)
                self.resolve(stream, epoch)
                self.assemble(stream, epoch)
        self.slots()
        self.finish()

    def input_stage(self, stream):
        ring = self.ring[stream]
        words = self.words[stream]
        for epoch in self.epochs[stream]:
            current = None
            for cycle, channel, data in words:
                if cycle < epoch.enable or cycle >= epoch.disable:
                    continue
                if channel == 0:
                    number = len(epoch.samples)
                    timestamp = self.ptp.at(cycle)
                    run_start = number
                    if epoch.samples:
                        previous = epoch.samples[-1]
                        if previous.complete and timestamp - previous.timestamp <= M.RUN_GAP_NS:
                            run_start = previous.run_start
                    current = Sample(number, cycle, timestamp, run_start)
                    epoch.samples.append(current)
                    ring.setdefault((number % M.RING, 0), []).append((cycle, M.signed(data, 24)))
                    continue
                if current is None or current.complete:
                    if current is not None:
                        current.broken = True
                    continue
                if channel == current.next_channel:
                    ring.setdefault((current.number % M.RING, channel), []).append(
                        (cycle, M.signed(data, 24)))
                    current.next_channel += 1
                    if channel == 7 and not current.broken:
                        current.complete = True
                        current.last_cycle = cycle
                else:
                    current.broken = True

    def steer(self, stream, epoch):
        steering = M.Steering()
        segment = 0
        previous = epoch.enable
        starts = [s.cycle for s in epoch.samples]
        for cycle, instant in self.firings:
            if cycle <= epoch.enable or cycle >= epoch.disable:
                continue
            for restart in self.restarts:
                if previous < restart <= cycle:
                    steering.reload_pending = True
                    segment += 1
            previous = cycle

            record = Instant(stream, cycle, instant, M.smpcnt(instant), self.sync.at(cycle), segment)
            t3 = M.instant_t3(instant)
            started = bisect.bisect_left(starts, cycle)
            newest = None
            for index in range(started - 1, -1, -1):
                if 3 * epoch.samples[index].timestamp < t3:
                    newest = epoch.samples[index]
                    if index != started - 1:
                        record.ambiguous = "target from a sample older than the newest"
                    break
            if newest is not None:
                record.newest = newest.number
                dt3 = t3 - 3 * newest.timestamp
                if dt3 < M.DT3_LOST:
                    record.target = M.target_position(newest.number, dt3, self.latency)
            position, reloaded, settled, error = steering.fire(record.target, self.kp, self.ki)
            record.position = position
            record.reloaded = reloaded
            record.settled = settled
            record.error = error
            record.settled_after = steering.settled
            epoch.instants.append(record)

    # Issue, deadline and computation

    def written(self, epoch, late):
        times = []
        numbers = []
        for sample in epoch.samples:
            if sample.complete:
                times.append(sample.last_cycle + (WRITE_MAX if late else 1))
                numbers.append(sample.number)
        return times, numbers

    @staticmethod
    def earliest_issue(written, start, newest, stop):
        """First cycle from start, before stop, at which sample newest or a later one is written."""
        times, numbers = written
        index = bisect.bisect_right(times, start) - 1
        if index >= 0 and 0 <= numbers[index] - newest < M.ISSUE_WINDOW:
            return start, numbers[index]
        for j in range(index + 1, len(times)):
            if times[j] >= stop:
                return None
            if 0 <= numbers[j] - newest < M.ISSUE_WINDOW:
                return times[j], numbers[j]
        return None

    @staticmethod
    def issue_window(epoch, record):
        """Sample number of the instant's n0 and the cycle at which sample n0 + 16 starts.

        n0 is placed against the newest sample v at the firing. With
        d = (v - n0) mod 80 up to PASSED_LIMIT, n0 is v - d, else the window
        is still ahead and n0 is v - d + 80.
        """
        place = record.position >> 40
        starts = [s.cycle for s in epoch.samples]
        count = bisect.bisect_left(starts, record.cycle)
        if count == 0:
            return place, INFINITY
        newest = count - 1
        distance = (newest - place) % M.RING
        number = newest - distance
        if distance > M.PASSED_LIMIT:
            number += M.RING
        closing = number + M.ISSUE_WINDOW
        if closing <= newest:
            return number, record.cycle
        if closing < len(epoch.samples):
            return number, epoch.samples[closing].cycle
        return number, INFINITY

    def resolve(self, stream, epoch):
        early = self.written(epoch, False)
        late = self.written(epoch, True)
        instants = epoch.instants
        ready = (epoch.enable, epoch.enable)
        started = epoch.enable - BACKLOG_STEP
        for index, record in enumerate(instants):
            if record.target is None:
                record.outcomes = {"missing"}
                record.resolve = (record.cycle, record.cycle)
                ready = (max(ready[0], record.cycle), max(ready[1], record.cycle))
                record.results = [self.failure(record, epoch)]
                continue

            discard = next((r for r in self.restarts if r > record.cycle), INFINITY)
            discard = min(discard, epoch.disable, self.end + 1)
            deadline = INFINITY
            if index + M.WAIT_LIMIT < len(instants):
                deadline = instants[index + M.WAIT_LIMIT].cycle
            newest, closing = self.issue_window(epoch, record)
            expiry = min(deadline, closing)
            limit = min(discard, expiry)

            # Earliest and latest cycles at which the engine can start the
            # instant. The input stage sees sample n0 + 16 start up to
            # PIPELINE cycles after its port cycle.
            first = self.earliest_issue(early, max(record.cycle, ready[0]), newest,
                                        min(discard, deadline, closing + PIPELINE))
            last = self.earliest_issue(late, max(record.cycle, ready[1]), newest, limit)
            start = None
            if last is not None:
                start = max(last[0] + ENGINE_WAIT, started + BACKLOG_STEP)
            sure = start is not None and start < limit
            outcomes = set()
            if first is not None:
                outcomes.add("computed")
            if not sure:
                if expiry < discard:
                    outcomes.add("expired")
                elif discard <= self.end:
                    outcomes.add("discarded")
                else:
                    outcomes.add("pending")
            record.outcomes = outcomes

            low = []
            high = []
            if "computed" in outcomes:
                start_high = start if sure else limit
                record.issue = (first[0], start_high)
                record.compute = (first[0], start_high + COMPUTE)
                low.append(first[0])
                high.append(start_high + COMPUTE)
                record.results = self.compute(stream, epoch, record, first[1])
            if "expired" in outcomes:
                low.append(expiry)
                high.append(max(expiry + PIPELINE, ready[1]))
                record.results.append(self.failure(record, epoch))
            if "discarded" in outcomes:
                low.append(discard)
                high.append(discard)
            if "pending" in outcomes:
                low.append(INFINITY)
                high.append(INFINITY)
            record.resolve = (min(low), max(high))

            # The next instant waits for this one to leave the queue
            ready_low = first[0] if first is not None else min(low)
            ready_high = last[0] if sure else limit
            ready = (ready_low, ready_high)
            started = start if sure else limit

    def failure(self, record, epoch):
        quality = M.failure_quality(record.reloaded or not record.settled, epoch.config.test)
        return ([0] * 8, [quality] * 8, [False] * 8)

    def compute(self, stream, epoch, record, newest_written):
        place, phase, weight = M.split_position(record.position)
        coefficients = M.interpolated_coefficients(self.table, phase, weight)
        sample = newest_written - ((newest_written - place) % M.RING)
        inaccurate = record.reloaded or not record.settled
        test = epoch.config.test
        first, last = record.compute
        results = []
        for moment, late in ((first, True), (last, False)):
            run_start = self.present_run(epoch, moment, late)
            old_data = run_start is None or sample - run_start + 1 < M.PRIME_COUNT
            if old_data:
                quality = M.computed_quality(True, inaccurate, False, test)
                result = ([0] * 8, [quality] * 8, [False] * 8)
                if result not in results:
                    results.append(result)
                continue

            windows = self.window(stream, place, first, last)
            if windows is None:
                record.ambiguous = record.ambiguous or "ring data"
                return [None]
            for gains, offsets in self.scalings(stream, first, last):
                values = []
                qualities = []
                saturated = []
                for channel in range(8):
                    total = M.filter_sum(coefficients, windows[channel])
                    value, overflow = M.scale(total, gains[channel], offsets[channel])
                    values.append(value)
                    qualities.append(M.computed_quality(False, inaccurate, overflow, test))
                    saturated.append(overflow)
                result = (values, qualities, saturated)
                if result not in results:
                    results.append(result)
        if len(results) > 1:
            record.ambiguous = record.ambiguous or "timing"
        return results

    def present_run(self, epoch, moment, late):
        latest = None
        for sample in epoch.samples:
            seen = sample.cycle + (PIPELINE if late else 0)
            if seen < moment:
                latest = sample
            else:
                break
        return None if latest is None else latest.run_start

    def window(self, stream, place, first, last):
        """Ring contents for the taps, or None if they can change while the engine reads."""
        ring = self.ring[stream]
        windows = []
        for channel in range(8):
            taps = []
            for j in range(M.TAPS):
                writes = ring.get(((place - j) % M.RING, channel), [])
                value = None
                for cycle, data in writes:
                    if cycle < first:
                        value = data
                    elif cycle < last:
                        return None
                    else:
                        break
                if value is None:
                    return None
                taps.append(value)
            windows.append(taps)
        return windows

    def scalings(self, stream, first, last):
        """Every combination of old and new GAIN and OFFSET that can apply."""
        combinations = [([], [])]
        for channel in range(8):
            gains = self.values_between(self.gains[stream][channel], first, last)
            offsets = self.values_between(self.offsets[stream][channel], first, last)
            later = []
            for gain_list, offset_list in combinations:
                for gain in gains:
                    for offset in offsets:
                        later.append((gain_list + [M.signed(gain, 24)],
                                      offset_list + [M.signed(offset, 32)]))
            combinations = later
        return combinations

    @staticmethod
    def values_between(schedule, first, last):
        values = set(schedule.at(first))
        for cycle, pair in schedule.changes:
            if first < cycle <= last:
                values |= set(pair)
        return sorted(values)

    # Frames

    def assemble(self, stream, epoch):
        config = epoch.config
        count = config.frames_per()
        groups = []
        current = None
        for record in epoch.instants:
            if current and (record.segment != current[-1].segment
                            or record.instant != current[-1].instant + 1):
                current = None
            if current is None:
                if record.smpcnt % count:
                    continue
                current = []
                groups.append(current)
            current.append(record)
            if len(current) == count:
                current = None
        dst = M.mac_octets(*config.dst_mac)
        src = M.mac_octets(*self.src_mac)
        svid = config.svid_octets()
        for group in groups:
            if len(group) < count:
                continue
            frame = Frame(stream, group)
            asdus = []
            for record in group:
                result = record.results[0] if record.results else None
                data = M.seq_data(*result[:2]) if result else [0] * 64
                asdus.append(M.asdu(svid, record.smpcnt, self.confrev, record.sync, data))
            frame.octets, offsets = M.frame(dst, src, config.vlan, config.appid, config.test, asdus)
            frame.words = len(M.frame_words(frame.octets))
            for record, offset in zip(group, offsets):
                choices = record.results or [None]
                for result in choices[1:]:
                    data = None if result is None else M.seq_data(*result[:2])
                    frame.alternatives.append((offset, data))
                if choices[0] is None:
                    frame.alternatives.append((offset, None))

            first = group[0]
            last = group[-1]
            complete = (last.resolve[0], last.resolve[1] + ASSEMBLE)
            if first.outcomes <= {"computed", "expired", "missing"}:
                frame.attempt = "sure"
            elif first.outcomes & {"computed", "expired", "missing"}:
                frame.attempt = "maybe"
            else:
                frame.attempt = "no"
            discard = next((r for r in self.restarts if r > first.cycle), INFINITY)
            discard = min(discard, epoch.disable)
            if complete[1] < discard:
                frame.discard = "sure"
            elif complete[0] >= discard:
                frame.discard = "no"
            else:
                frame.discard = "maybe"
            frame.discard_cycle = discard
            epoch.frames.append(frame)

    # Frame slots and the sender

    def ready_segments(self):
        segments = []
        for index, (cycle, mode, percent) in enumerate(self.ready):
            finish = self.ready[index + 1][0] if index + 1 < len(self.ready) else INFINITY
            segments.append((cycle, finish, mode, percent))
        return segments

    def advance(self, start, cycles, factor):
        """Cycle by which `cycles` transfer cycles have passed after start."""
        remaining = float(cycles)
        for first, finish, mode, percent in self.ready_segments():
            if finish <= start:
                continue
            begin = max(first, start)
            if mode == "low":
                continue
            rate = percent / 100 * factor if mode == "random" else 1.0
            span = finish - begin
            if remaining <= span * rate:
                return begin + int(remaining / rate + 0.999)
            remaining -= span * rate
        return INFINITY

    def all_frames(self):
        return [f for s in range(3) for e in self.epochs[s] for f in e.frames]

    def publish_times(self, stream, epoch, latency):
        """Publication cycle of every instant of an epoch under one latency hypothesis."""
        write, engine, compute, assemble, _, step = latency
        engine += ENGINE_SKEW * stream * SKEWED.get(latency, 0)
        times = [s.last_cycle + write for s in epoch.samples if s.complete]
        numbers = [s.number for s in epoch.samples if s.complete]
        written = (times, numbers)
        ready = epoch.enable
        started = epoch.enable - step
        published = {}
        instants = epoch.instants
        for index, record in enumerate(instants):
            if record.target is None:
                published[id(record)] = record.cycle
                ready = max(ready, record.cycle)
                continue
            discard = next((r for r in self.restarts if r > record.cycle), INFINITY)
            discard = min(discard, epoch.disable)
            deadline = INFINITY
            if index + M.WAIT_LIMIT < len(instants):
                deadline = instants[index + M.WAIT_LIMIT].cycle
            newest, closing = self.issue_window(epoch, record)
            expiry = min(deadline, closing)
            limit = min(discard, expiry)
            issue = self.earliest_issue(written, max(record.cycle, ready), newest, limit)
            begin = None if issue is None else max(issue[0] + engine, started + step)
            if begin is not None and begin < limit:
                published[id(record)] = begin + compute
                ready = issue[0]
                started = begin
            elif expiry < discard:
                expiry = max(expiry, ready)
                published[id(record)] = expiry
                ready = expiry
                started = expiry
            else:
                published[id(record)] = None
                ready = discard
                started = discard
        return published

    def play(self, latency):
        """Replay frame slots and the sender; return the fate of every frame."""
        assemble = latency[3]
        factor = latency[4]
        events = []
        fates = {}
        for stream in range(3):
            for epoch in self.epochs[stream]:
                published = self.publish_times(stream, epoch, latency)
                for frame in epoch.frames:
                    times = [published[id(i)] for i in frame.instants]
                    fates[id(frame)] = ("absent", None)
                    if times[0] is None or times[0] + assemble >= frame.discard_cycle:
                        continue
                    start = times[0] + assemble
                    if None in times or max(times) + assemble >= frame.discard_cycle:
                        events.append((start, 1, id(frame), frame, "start"))
                        events.append((frame.discard_cycle, 0, id(frame), frame, "discard"))
                        continue
                    events.append((start, 1, id(frame), frame, "start"))
                    events.append((max(times) + assemble, 2, id(frame), frame, "complete"))
        heap = [(e[0], e[1], e[2], e[4]) for e in events]
        frames = {e[2]: e[3] for e in events}
        heapq.heapify(heap)
        used = 0
        kept = set()
        queue = []
        busy = False
        while heap:
            time, _, key, kind = heapq.heappop(heap)
            frame = frames[key]
            if kind == "start":
                if used < SLOTS:
                    used += 1
                    kept.add(key)
                    fates[key] = ("kept", time)
                else:
                    fates[key] = ("dropped", time)
            elif kind == "discard":
                if key in kept:
                    used -= 1
                    kept.discard(key)
                    fates[key] = ("discarded", None)
            elif kind == "complete":
                if key in kept:
                    queue.append(key)
                    fates[key] = ("queued", fates[key][1])
            elif kind == "free":
                used -= 1
                kept.discard(key)
                busy = False
                fates[key] = ("sent", fates[key][1], time)
            if not busy and queue:
                following = queue.pop(0)
                finish = self.advance(time, frames[following].words + FRAME_GAP, factor)
                busy = True
                heapq.heappush(heap, (finish, 0, following, "free"))
        return fates

    def slots(self):
        self.fates = [self.play(latency) for latency in LATENCIES]

    def finish(self):
        for frame in self.all_frames():
            sent = [f[0] == "sent" and f[2] <= self.end for f in (h[id(frame)] for h in self.fates)]
            dropped = [h[id(frame)][0] == "dropped" for h in self.fates]
            frame.slot = "no" if all(dropped) else "maybe" if any(dropped) else "sure"
            frame.ending = "sure" if all(sent) else "maybe" if any(sent) else "no"
            frame.presence = combine(frame.attempt, frame.discard, frame.ending)

    # Expected register contents

    def drops(self, stream, cycle):
        counts = []
        for fates in self.fates:
            count = 0
            for epoch in self.epochs[stream]:
                if not epoch.enable < cycle < epoch.disable:
                    continue
                for frame in epoch.frames:
                    fate = fates[id(frame)]
                    if fate[0] == "dropped" and fate[1] < cycle:
                        count += 1
            counts.append(count)
        return min(counts), max(counts)

    def irq_status(self, cycle):
        """Return (bits that must be set, bits that may be set) of IRQ_STATUS."""
        must = 0
        may = 0

        def mark(bit, sure, possible):
            nonlocal must, may
            if sure:
                must |= bit
            if possible or sure:
                may |= bit

        for stream in range(3):
            epochs = [e for e in self.epochs[stream] if e.enable < cycle]
            instants = [i for e in epochs for i in e.instants
                        if self.irq_clear < i.cycle < cycle]
            dropped = []
            for fates in self.fates:
                dropped.append(any(fates[id(f)][0] == "dropped"
                                   and self.irq_clear < fates[id(f)][1] < cycle
                                   for e in epochs for f in e.frames))
            mark(1 << stream, all(dropped), any(dropped))
            reloaded = any(i.reloaded for i in instants)
            mark(1 << (3 + stream), reloaded, reloaded)
            missing_sure = any(i.outcomes == {"missing"}
                               or (i.outcomes == {"expired"} and i.resolve[1] < cycle)
                               for i in instants)
            missing_maybe = any(i.outcomes & {"missing", "expired"} and i.resolve[0] < cycle
                                for i in instants)
            mark(1 << (6 + stream), missing_sure, missing_maybe)
            over_sure = False
            over_maybe = False
            for i in instants:
                if i.compute is None or i.compute[0] >= cycle:
                    continue
                if any(r is None or any(r[2]) for r in i.results):
                    over_maybe = True
                if (i.outcomes == {"computed"} and i.compute[1] < cycle
                        and i.results and all(r is not None and any(r[2]) for r in i.results)):
                    over_sure = True
            mark(1 << (9 + stream), over_sure, over_maybe)
        stepped = any(self.irq_clear < r < cycle for r in self.restarts)
        mark(1 << 12, stepped, stepped)
        return must, may

    def status(self, cycle):
        """Return (bits that must be set, bits that may be set) of STATUS."""
        must = 1 << 6
        may = 1 << 6
        for stream in range(3):
            epoch = next((e for e in self.epochs[stream] if e.enable < cycle < e.disable), None)
            if epoch is None:
                may |= 1 << (7 + stream)
                continue
            before = [i for i in epoch.instants if i.cycle < cycle]
            if before and before[-1].settled_after:
                must |= 1 << stream
                may |= 1 << stream

            # Primed state of the present run
            started = [s for s in epoch.samples if s.cycle < cycle]
            if started:
                run_start = started[-1].run_start
                count = sum(1 for s in started if s.number >= run_start and s.complete
                            and s.last_cycle < cycle)
                if count >= M.PRIME_COUNT + 2:
                    must |= 1 << (3 + stream)
                if count >= M.PRIME_COUNT - 2:
                    may |= 1 << (3 + stream)

            # Input state from the newest written sample
            complete = [s for s in epoch.samples if s.complete and s.last_cycle < cycle]
            if complete:
                newest = complete[-1]
                age_short = self.ptp.at(cycle) - self.ptp.at(newest.last_cycle + WRITE_MAX)
                age_long = self.ptp.at(cycle) - self.ptp.at(newest.last_cycle + 1)
                if age_long < 12000 - 100:
                    must |= 1 << (7 + stream)
                if age_short < 12000 + 100:
                    may |= 1 << (7 + stream)
        return must, may
