# Thread scheduling and issue estimate

from dataclasses import dataclass, field

from .core import (
    Core, DRAINING, IDLE, LOADING, MAX_PACKET_WORDS, PARKED, READY, THREADS,
    WINDOW_BYTES, packet_words,
)

# Pipeline distances in issue cycles
LOAD_TO_USE = 3
REDIRECT_DISTANCE = 4
EXECUTE_STAGE = 3
MULTIPLY_CYCLES = 4
DIVIDE_CYCLES = 34


@dataclass
class Schedule:
    cycles: int = 0
    issued: int = 0
    instructions: int = 0
    window_start: int = 0
    window_end: int = 0
    window_lost: int = 0
    window_instructions: int = 0
    parked_forever: list = field(default_factory=list)
    long_operations: int = 0
    map_calls: int = 0
    load_holds: int = 0
    issues: list = field(default_factory=list)

    @property
    def window_cycles(self):
        return self.window_end - self.window_start


def ingress_words(packets):
    """Flatten (id, data) packets into ingress words as (packet index, first, last, bytes, id, data)."""
    words = []
    for index, (packet_id, data) in enumerate(packets):
        for word in packet_words(packet_id, data):
            words.append((index,) + word)
    return words


def received_bytes(data):
    return bytes(data[:min(len(data), WINDOW_BYTES, 8 * MAX_PACKET_WORDS)])


class Machine:
    """Runs packets on the core's threads one bundle per cycle.

    The cycle counts are an estimate that follows the pipeline's stated
    distances; the functional results do not depend on them.
    """

    def __init__(self, core, thread_enable=0xF, map_delay=(1, 1), map_answered=True, steered=False):
        self.core = core
        self.threads = len(core.contexts)
        self.enabled = [bool(thread_enable >> t & 1) for t in range(self.threads)]
        self.map_delay = max(map_delay)
        self.map_answered = map_answered
        self.steered = steered

    def steered_thread(self, index):
        """Thread that a steered case sends packet number index to."""
        enabled = [t for t in range(self.threads) if self.enabled[t]]
        return enabled[index % len(enabled)]

    def run(self, packets, cycle_limit=400_000):
        core = self.core
        words = ingress_words(packets)
        state = [IDLE] * self.threads
        earliest = [0] * self.threads
        last_issue = [-1] * self.threads
        register_ready = [[0] * 11 for _ in range(self.threads)]
        started = {}
        unit_free = 0
        egress = []
        outcomes = []
        schedule = Schedule()
        pointer = 0
        loading = None
        window = None
        best = (0, 0, 0, 0)
        enabled_count = sum(self.enabled)

        cycle = 0
        while cycle < cycle_limit:
            # Take one ingress word
            if pointer < len(words):
                index, first, last, _, packet_id, _ = words[pointer]
                if first:
                    if self.steered:
                        idle = [self.steered_thread(index)]
                    else:
                        idle = [t for t in range(self.threads) if self.enabled[t]]
                    loading = next((t for t in idle if state[t] == IDLE), None)
                    if loading is not None:
                        state[loading] = LOADING
                if loading is not None and state[loading] == LOADING:
                    pointer += 1
                    if last:
                        data = received_bytes(packets[index][1])
                        core.start(loading, packet_id, data)
                        started[loading] = cycle + 1
                        state[loading] = PARKED
                        earliest[loading] = cycle + 1
                        register_ready[loading] = [0] * 11
                        loading = None

            # Wake parked threads
            for t in range(self.threads):
                if state[t] == PARKED and earliest[t] is not None and earliest[t] <= cycle:
                    state[t] = READY

            # Issue from the least recently issued thread
            candidates = []
            for t in range(self.threads):
                if state[t] != READY or earliest[t] > cycle:
                    continue
                decoded = core.decoded[core.contexts[t].pc]
                if any(register_ready[t][r] > cycle for r in decoded.reads):
                    schedule.load_holds += 1
                    continue
                if decoded.legal and decoded.long_kind in ("mul", "div") and unit_free > cycle:
                    continue
                candidates.append(t)

            # Track the steady window in which every enabled thread is ready
            ready_now = sum(1 for t in range(self.threads) if state[t] == READY)
            steady = ready_now == enabled_count and enabled_count > 0
            if steady and window is None:
                window = [cycle, 0, 0]
            if not steady and window is not None:
                if cycle - window[0] > best[1] - best[0]:
                    best = (window[0], cycle, window[1], window[2])
                window = None

            if candidates:
                t = min(candidates, key=lambda x: last_issue[x])
                record = core.step(t)
                last_issue[t] = cycle
                schedule.issues.append((cycle, t, record.pc))
                schedule.issued += 1
                schedule.instructions += record.decoded.instructions
                if window is not None:
                    window[2] += record.decoded.instructions
                earliest[t] = cycle + (REDIRECT_DISTANCE if record.redirect else 1)
                decoded = record.decoded
                if decoded.load_destination is not None:
                    register_ready[t][decoded.load_destination] = cycle + LOAD_TO_USE
                if record.ended:
                    state[t] = DRAINING
                    outcome = core.results[t]
                    outcome.start_cycle = started[t]
                    outcome.end_cycle = cycle
                    outcomes.append(outcome)
                    egress.append([t, len(outcome.egress_words())])
                elif decoded.long_kind == "map":
                    schedule.map_calls += 1
                    state[t] = PARKED
                    if self.map_answered:
                        earliest[t] = cycle + EXECUTE_STAGE + self.map_delay + 2
                    else:
                        earliest[t] = None
                elif decoded.long_kind in ("mul", "div"):
                    schedule.long_operations += 1
                    latency = MULTIPLY_CYCLES if decoded.long_kind == "mul" else DIVIDE_CYCLES
                    unit_free = cycle + EXECUTE_STAGE + latency
                    state[t] = PARKED
                    earliest[t] = unit_free + 1
            elif window is not None:
                window[1] += 1

            # Send one egress word
            if egress:
                egress[0][1] -= 1
                if egress[0][1] == 0:
                    state[egress[0][0]] = IDLE
                    egress.pop(0)

            cycle += 1
            busy = any(s in (LOADING, READY, DRAINING) for s in state)
            busy |= any(s == PARKED and earliest[t] is not None for t, s in enumerate(state))
            if pointer >= len(words) and not busy and not egress:
                break
        else:
            raise RuntimeError(f"run did not finish in {cycle_limit} cycles")

        if window is not None and cycle - window[0] > best[1] - best[0]:
            best = (window[0], cycle, window[1], window[2])
        schedule.cycles = cycle
        schedule.window_start, schedule.window_end = best[0], best[1]
        schedule.window_lost, schedule.window_instructions = best[2], best[3]
        schedule.parked_forever = [t for t in range(self.threads)
                                   if state[t] == PARKED and earliest[t] is None]
        return outcomes, schedule


def run_case(program, packets, loop_bounds=None, entry_pc=0, thread_enable=0xF,
             map_delay=(1, 1), map_answered=True, threads=THREADS, steered=False):
    core = Core(program, loop_bounds, entry_pc, threads)
    machine = Machine(core, thread_enable, map_delay, map_answered, steered)
    return machine.run(packets)
