"""Receive lane eyes and the eye search of the receiver, tap by tap."""
from dataclasses import dataclass, field

UI_PS = 1.0e12 / 600.0e6
TAP_PS = 25
TAPS = 128
LANES = 8

# ASIC model defaults (tb/models/asic_link.sv)
CLOCK_INSERTION_PS = 1400
LANE_JITTER_PS = 320
LANE_LAG_PS = (67, 267, 492, 692, 917, 1117, 1317, 1542)

# The models round every edge to 1 ps, so a sample point this close to a
# data edge could land on either side of it.
MARGIN_PS = 2.0

# search sizes
NARROW_BACK = 24
NARROW_TAPS = 49
NARROW_LAST = TAPS - NARROW_TAPS
MIN_WIDTH = 16

RX_DELAY = 0x006
RX_TRAIN = 0x009
RX_EYE = 0x038
RX_TRAIN_RESET = MIN_WIDTH << 8 | 0b11


class LaneError(ValueError):
    pass


@dataclass
class Lane:
    lag: int
    jitter: int


def default_lanes():
    return [Lane(lag, LANE_JITTER_PS) for lag in LANE_LAG_PS]


def sample_phase(lane, insertion, tap):
    """Where the clock edge falls after the nominal data edge, within one bit."""
    return (UI_PS / 2 + insertion - lane.lag - TAP_PS * tap) % UI_PS


def passes(lane, insertion, tap):
    """True when every edge, moved by +J, -J or 0, stays clear of the sample."""
    phase = sample_phase(lane, insertion, tap)
    low, high = lane.jitter, UI_PS - lane.jitter
    for edge in (low, high):
        if abs(phase - edge) < MARGIN_PS:
            raise LaneError(f"tap {tap} samples {phase:.1f} ps into the bit, too close to the eye edge "
                            f"at {edge:.1f} ps to predict")
    return low < phase < high


def sweep(verdicts):
    """(start, width, closed) of the run the search keeps, indices into verdicts.

    A run is closed when a failing tap lies on both sides. A closed run beats
    an open one, a wider run beats a narrower one of the same kind, and the
    first of two equal runs stays.
    """
    best = (0, 0, False)
    start, length, closed = 0, 0, False
    for index, ok in enumerate(list(verdicts) + [None]):
        if ok:
            if length == 0:
                start = index
            length += 1
            continue
        # A failing tap closes the run, the end of the sweep leaves it open.
        run_closed = closed and ok is not None
        if length and ((run_closed and not best[2]) or (run_closed == best[2] and length > best[1])):
            best = (start, length, run_closed)
        length, closed = 0, True
    return best


def window_start(centre):
    return min(max(centre - NARROW_BACK, 0), NARROW_LAST)


@dataclass
class Eye:
    centre: int = 0
    width: int = 0
    incomplete: bool = False

    def register(self):
        return self.centre | self.width << 8 | int(self.incomplete) << 16


@dataclass
class Receiver:
    """Training state of the receiver, as the search leaves it."""
    lanes: list = field(default_factory=default_lanes)
    insertion: int = CLOCK_INSERTION_PS
    train: int = RX_TRAIN_RESET
    delay: int = 0
    centres_valid: bool = False
    eyes: list = field(default_factory=lambda: [Eye() for _ in range(LANES)])
    searches: list = field(default_factory=list)

    @property
    def enabled(self):
        return bool(self.train & 1)

    @property
    def narrow_enabled(self):
        return bool(self.train & 2)

    @property
    def min_width(self):
        return self.train >> 8 & 0x7F

    def reset(self):
        """A receive reset clears the eyes and the kept centres."""
        self.centres_valid = False
        self.eyes = [Eye() for _ in range(LANES)]

    def reset_registers(self):
        self.train = RX_TRAIN_RESET
        self.delay = 0

    def search(self, narrow):
        eyes = []
        for lane, eye in zip(self.lanes, self.eyes):
            base = window_start(eye.centre) if narrow else 0
            taps = NARROW_TAPS if narrow else TAPS
            start, width, closed = sweep(passes(lane, self.insertion, base + t) for t in range(taps))
            half = (width - 1) // 2 if width else 0
            eyes.append(Eye(centre=base + start + half, width=width, incomplete=not closed))
        self.eyes = eyes
        self.searches.append("narrow" if narrow else "full")

    def training(self):
        """Runs one training and returns True when the link can lock."""
        if not self.enabled:
            for k, lane in enumerate(self.lanes):
                if not passes(lane, self.insertion, self.delay):
                    raise LaneError(f"RX_DELAY {self.delay} is outside the eye of lane {k}, the link would not lock")
            self.eyes = [Eye(centre=self.delay) for _ in range(LANES)]
            self.centres_valid = False
            self.searches.append("static")
            return True

        narrow = self.narrow_enabled and self.centres_valid
        retried = False
        while True:
            self.search(narrow)
            if narrow and any(e.incomplete for e in self.eyes):
                narrow = False
                continue
            if any(e.width == 0 or e.width < self.min_width for e in self.eyes):
                if not retried:
                    retried, narrow = True, False
                    continue
                self.centres_valid = False
                return False
            self.centres_valid = True
            return True


def common_taps(lanes, insertion):
    """Taps at which one count loaded into every lane samples them all cleanly."""
    return [t for t in range(TAPS) if all(passes(lane, insertion, t) for lane in lanes)]


def static_tap(lanes, insertion):
    """Middle of the widest run of common taps, the first of equal ones.

    The common taps of lanes close together form one run per eye, and the
    middle of the whole list can fall on the edge of one of them.
    """
    best_start, best_width = 0, 0
    start, width = 0, 0
    for tap in common_taps(lanes, insertion) + [None]:
        if tap is not None and width and tap == start + width:
            width += 1
            continue
        if width > best_width:
            best_start, best_width = start, width
        start, width = tap, 1
    if not best_width:
        raise LaneError("no single tap count samples every lane")
    return best_start + (best_width - 1) // 2
