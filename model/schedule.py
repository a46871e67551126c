# ------------------------------------------------------------------
# schedule.py
# Output time bounds from the scheduling rules
# ------------------------------------------------------------------

from fec import PAYLOAD_BYTES

# ------------------------------------------------------------------
# Strobes as the testbench applies them
# ------------------------------------------------------------------

SAMPLE_CYCLES  = 100
STROBE_STAGGER = 33

# ------------------------------------------------------------------
# Unit times
# ------------------------------------------------------------------

FRONT_END_FIRST   = 1
FRONT_END_LAST    = 10
PROFILE_UPDATE    = 33
FFT_CYCLES        = 4194
FFT_ACCEPT        = 17
OFFER_GAP         = 2
SEARCH_JOB        = 431
DEMAP_CYCLES      = {"HEADER": (383, 383), "DATA": (383, 383), "SEARCH": (413, 431), "SYNC": (413, 431)}
VITERBI_CYCLES    = {8: 16443, 16: 8247}
RELEASE_AHEAD     = 120
RS_CLEAN          = 502
RS_SLOWEST        = 1543
HANDOVER          = 16
STATE_CHANGE_JOBS = 6

LOOSE = 1 << 31


class Interval:
    def __init__(self, first, last):
        self.first = first
        self.last = last

    def __add__(self, other):
        if isinstance(other, Interval):
            return Interval(self.first + other.first, self.last + other.last)
        return Interval(self.first + other, self.last + other)


def latest_of(*intervals):
    return Interval(max(i.first for i in intervals), max(i.last for i in intervals))


NEVER = Interval(-(1 << 40), -(1 << 40))


class Entry:
    """One in-frame job of a port phase, with the times that the rules allow."""

    def __init__(self, job, port):
        self.job = job
        self.port = port
        strobe = STROBE_STAGGER * port + SAMPLE_CYCLES * job.sample
        extra = PROFILE_UPDATE if job.profile_update else 0
        self.arrival = Interval(strobe + FRONT_END_FIRST, strobe + FRONT_END_LAST + extra)
        self.cone = self.arrival.first
        self.fft_done = None
        self.result = None


class Schedule:
    """Bounds for one mapping of case phases to ports. jobs and codewords come from rx.Receiver."""

    def __init__(self, jobs, codewords, ports, acs_units=8):
        self.viterbi_cycles = VITERBI_CYCLES[acs_units]
        self.ambiguities = []
        self.by_port = {0: [], 1: [], 2: []}
        for job in jobs:
            port = ports[job.phase]
            self.by_port[port].append(Entry(job, port))
        for port in range(3):
            self.by_port[port].sort(key=lambda entry: entry.job.sample)
            for index, entry in enumerate(self.by_port[port]):
                entry.index = index
        self.codewords = codewords

    def note(self, time, text):
        self.ambiguities.append((time, text))

    # ------------------------------------------------------------------
    # Phase state seen by the FFT
    # ------------------------------------------------------------------

    def check_state_changes(self):
        # A SEARCH result that finds the sync is bounded coarsely: the five other buffered symbols and its own
        # pass the FFT and the demapper ahead of it.
        coarse = (STATE_CHANGE_JOBS * (FFT_CYCLES + FFT_ACCEPT + HANDOVER)
                  + STATE_CHANGE_JOBS * (SEARCH_JOB + OFFER_GAP + HANDOVER))
        for port in range(3):
            entries = self.by_port[port]
            for entry, following in zip(entries, entries[1:]):
                job = entry.job
                if job.enters_frame:
                    last = entry.arrival.last + coarse
                elif job.ends_frame and entry.result is not None:
                    last = entry.result.last
                else:
                    continue
                if last >= following.arrival.first:
                    self.note(following.arrival.first,
                              f"port {port}: state change at sample {job.sample} may follow the next symbol")

    # ------------------------------------------------------------------
    # One unit serving in-frame jobs by phase, oldest first
    # ------------------------------------------------------------------

    def serve(self, name, entries, gap, ready_of, accept_extra, duration_of, finish):
        queues = {port: [entry for entry in entries if entry.port == port] for port in range(3)}
        free = NEVER
        free_cone = None
        while any(queues.values()):
            heads = [queue[0] for queue in queues.values() if queue]
            earliest = min(ready_of(entry).first for entry in heads)
            moment = max(free.first, earliest)
            present = [entry for entry in heads if ready_of(entry).first <= moment]
            chosen = min(present, key=lambda entry: entry.port)
            ready = ready_of(chosen)
            accept = Interval(max(free.first, ready.first), max(free.last, ready.last) + accept_extra(chosen))

            # the choice must hold for every timing inside the bounds
            for other in heads:
                if other is chosen:
                    continue
                other_ready = ready_of(other)
                if other_ready.first > accept.last:
                    continue
                if other.port > chosen.port and ready.last <= max(free.first, other_ready.first):
                    continue
                self.note(accept.first, f"{name}: order of port {chosen.port} sample {chosen.job.sample} "
                                        f"and port {other.port} sample {other.job.sample}")

            done = accept + duration_of(chosen)
            cone = chosen.cone
            if free_cone is not None and free.last >= ready.first:
                cone = min(cone, free_cone)
            finish(chosen, done, cone)
            free = done + gap
            free_cone = cone
            queues[chosen.port].pop(0)

    # ------------------------------------------------------------------
    # FFT, demapper, Viterbi decoder and RS decoder
    # ------------------------------------------------------------------

    def run(self):
        urgent = [entry for port in range(3) for entry in self.by_port[port] if entry.job.in_frame]

        # FFT: urgent jobs in order, and a suspended sync-search transform costs the acceptance delay alone
        def fft_finish(entry, done, cone):
            entry.fft_done = done
            entry.cone = cone

        self.serve("FFT", urgent, 0, lambda entry: entry.arrival, lambda entry: FFT_ACCEPT,
                   lambda entry: FFT_CYCLES, fft_finish)

        # demapper, with the block release, the offer gap and one idle phase's job ahead
        self.blocks = []

        def demap_ready(entry):
            ready = entry.fft_done
            if entry.job.kind == "DATA" and entry.job.first_of_block:
                release = self.release_before(entry)
                if release is not None:
                    ready = latest_of(ready, release)
            return ready

        def demap_duration(entry):
            first, last = DEMAP_CYCLES[entry.job.kind]
            return Interval(first, last)

        def demap_finish(entry, done, cone):
            entry.result = done
            entry.cone = cone
            if entry.job.codeword is not None:
                self.decode_block(entry)

        self.serve("demapper", urgent, OFFER_GAP, demap_ready,
                   lambda entry: SEARCH_JOB + OFFER_GAP + HANDOVER, demap_duration, demap_finish)
        self.check_state_changes()
        return self

    def release_before(self, entry):
        earlier = [block for block in self.blocks if block["port"] == entry.port]
        if not earlier:
            return None
        block = earlier[-1]
        entry.cone = min(entry.cone, block["cone"])
        return block["release"]

    def decode_block(self, entry):
        index = len(self.blocks)
        cycles = self.viterbi_cycles
        ready = entry.result
        cone = entry.cone
        waits = [ready]
        if index >= 1:
            previous = self.blocks[index - 1]
            waits.append(previous["cw_done"])
            if previous["cw_done"].last >= ready.first:
                cone = min(cone, previous["cone"])
        if index >= 2:
            # two RS buffers: this block's buffer is free once the codeword two back has left
            older = self.blocks[index - 2]
            waits.append(older["last_byte"])
            if older["last_byte"].last >= ready.first:
                cone = min(cone, older["cone"])
        start = latest_of(*waits)
        accept = Interval(start.first, start.last + HANDOVER)
        cw_done = accept + cycles
        release = Interval(accept.first + cycles - RELEASE_AHEAD, cw_done.last + HANDOVER)

        codeword = [c for c in self.codewords if c.phase == entry.job.phase][entry.job.codeword]
        clean = codeword.erasures == 0 and codeword.corrected == 0 and not codeword.uncorrectable
        rs_last = RS_CLEAN if clean else RS_SLOWEST
        rs_start = cw_done
        if index >= 1:
            rs_start = latest_of(cw_done, self.blocks[index - 1]["last_byte"])
        last_byte = Interval(rs_start.first + RS_CLEAN, rs_start.last + rs_last + HANDOVER)
        self.blocks.append({"port": entry.port, "phase": entry.job.phase, "ordinal": entry.job.codeword,
                            "accept": accept, "cw_done": cw_done, "release": release,
                            "last_byte": last_byte, "cone": cone, "entry": entry,
                            "frame_start": self.frame_start(entry)})

    def frame_start(self, entry):
        entries = self.by_port[entry.port]
        index = entry.index
        while index > 0 and entries[index].job.in_frame:
            index -= 1
        return entries[index].arrival.first - SAMPLE_CYCLES * 256

    # ------------------------------------------------------------------
    # Result per codeword
    # ------------------------------------------------------------------

    def bounds(self):
        """(port, ordinal, earliest, latest, cone, loose) in output order."""
        first_doubt = min((time for time, _ in self.ambiguities), default=None)
        rows = []
        for block in self.blocks:
            entry = block["entry"]
            cone = min(block["cone"], block["frame_start"])
            earliest = block["last_byte"].first
            latest = block["last_byte"].last
            loose = first_doubt is not None and latest >= first_doubt
            if loose:
                # a lone block: its own last symbol through every unit at the shortest times
                earliest = (entry.arrival.first + FFT_CYCLES + DEMAP_CYCLES["DATA"][0] + self.viterbi_cycles
                            + RS_CLEAN)
                latest = LOOSE - 1
            rows.append((block["port"], block["ordinal"], earliest, latest, cone, loose))
        return rows
