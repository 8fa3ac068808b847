# ----------------------------------------------------------------------------
# smj_model.py  Reference model of the join engine's results
# ----------------------------------------------------------------------------
"""Result of one job of the engine, from its ingest beats. The model has no
notion of time."""

from collections import defaultdict
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Engine constants
# ----------------------------------------------------------------------------
LANES = 4
SLOTS = 256
RUN_LENGTH = 256
MASK32 = 0xFFFFFFFF

R_SIDE = 0
S_SIDE = 1

FORMAT_UNSIGNED = 0
FORMAT_SIGNED = 1
FORMAT_FLOAT = 2
FORMAT_RESERVED = 3


# ----------------------------------------------------------------------------
# Key normalization
# ----------------------------------------------------------------------------
def normalize(key, key_format):
    """Map a raw 32-bit key to the key that the engine compares unsigned."""
    key &= MASK32
    if key_format == FORMAT_SIGNED:
        return key ^ 0x80000000
    if key_format == FORMAT_FLOAT:
        if key & 0x80000000:
            return ~key & MASK32
        return key ^ 0x80000000
    return key


# ----------------------------------------------------------------------------
# Beats, runs and jobs
# ----------------------------------------------------------------------------
@dataclass
class Beat:
    """One ingest beat. slots[k] is (key, id) for lane k, or None."""

    side: int
    slots: list
    last: bool = False

    @property
    def keep(self):
        return sum(1 << lane for lane, item in enumerate(self.slots) if item is not None)


@dataclass
class Run:
    slot: int
    lane: int
    side: int
    tuples: list = field(default_factory=list)

    def sorted_tuples(self):
        """Tuples in fabric order. Ties on the key are taken in id order here."""
        return sorted(self.tuples)


@dataclass
class Job:
    key_format: int
    runs: list = field(default_factory=list)
    tuples: int = 0
    overflow: bool = False


def form_runs(beats, key_format=FORMAT_UNSIGNED):
    """Place the beats of one job into runs, as the ingest distributor does.

    The last beat of the list must carry the last flag, and no beat may
    follow it.
    """
    job = Job(key_format=key_format)
    open_runs = [None] * LANES
    previous_side = None
    discarding = False

    def close_all():
        for lane in range(LANES):
            open_runs[lane] = None

    for number, beat in enumerate(beats):
        if beat.last and number != len(beats) - 1:
            raise ValueError("beat %d carries the last flag but is not last" % number)
        if not beat.last and number == len(beats) - 1:
            raise ValueError("the last beat of a job must carry the last flag")

        if discarding:
            continue

        # Runs the beat would open
        side_change = previous_side is not None and beat.side != previous_side
        needed = 0
        for lane in range(LANES):
            if beat.slots[lane] is not None and (side_change or open_runs[lane] is None):
                needed += 1

        # Overflow
        if needed > SLOTS - len(job.runs):
            close_all()
            job.overflow = True
            discarding = True
            continue

        # Side change
        if side_change:
            close_all()

        # New runs in lane order
        for lane in range(LANES):
            if beat.slots[lane] is not None and open_runs[lane] is None:
                run = Run(slot=len(job.runs), lane=lane, side=beat.side)
                job.runs.append(run)
                open_runs[lane] = run

        # Append and close full runs
        for lane in range(LANES):
            item = beat.slots[lane]
            if item is None:
                continue
            key, ident = item
            run = open_runs[lane]
            run.tuples.append((normalize(key, key_format), ident & MASK32))
            job.tuples += 1
            if len(run.tuples) == RUN_LENGTH:
                open_runs[lane] = None

        # Last beat
        if beat.last:
            close_all()

        previous_side = beat.side

    return job


# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------
def pair_word(s_id, r_id):
    return ((s_id & MASK32) << 32) | (r_id & MASK32)


def join_runs(older, fresh):
    """Pairs of one run pair of opposite sides."""
    if older.side == fresh.side:
        return []
    r_run, s_run = (older, fresh) if older.side == R_SIDE else (fresh, older)
    by_key = defaultdict(list)
    for key, ident in r_run.tuples:
        by_key[key].append(ident)
    pairs = []
    for key, s_id in s_run.tuples:
        for r_id in by_key.get(key, ()):
            pairs.append(pair_word(s_id, r_id))
    return pairs


def join_by_commit_order(job, commit_order=None):
    """Join as the scheduler does: each run against every earlier committed
    run of the other side, once. commit_order lists slots, default slot order.
    """
    order = list(range(len(job.runs))) if commit_order is None else list(commit_order)
    if sorted(order) != list(range(len(job.runs))):
        raise ValueError("commit order must name every slot once")
    pairs = []
    for position, slot in enumerate(order):
        fresh = job.runs[slot]
        for earlier in order[:position]:
            pairs.extend(join_runs(job.runs[earlier], fresh))
    return sorted(pairs)


def equi_join(job):
    """The job's result as the plain equi-join of every placed R and S tuple."""
    r_by_key = defaultdict(list)
    for run in job.runs:
        if run.side == R_SIDE:
            for key, ident in run.tuples:
                r_by_key[key].append(ident)
    pairs = []
    for run in job.runs:
        if run.side == S_SIDE:
            for key, s_id in run.tuples:
                for r_id in r_by_key.get(key, ()):
                    pairs.append(pair_word(s_id, r_id))
    return sorted(pairs)


# ----------------------------------------------------------------------------
# Whole job
# ----------------------------------------------------------------------------
@dataclass
class Expected:
    job: Job
    pairs: list

    @property
    def counts(self):
        return {
            "tuples": self.job.tuples,
            "pairs": len(self.pairs),
            "runs": len(self.job.runs),
            "overflow": int(self.job.overflow),
        }


def run_job(beats, key_format=FORMAT_UNSIGNED):
    job = form_runs(beats, key_format)
    return Expected(job=job, pairs=equi_join(job))
