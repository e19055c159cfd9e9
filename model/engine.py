"""Reference model of fulton-emb at the level of the link protocol.

The engine reads a stimulus (the same text the testbench replays) and decides
what the ASIC must receive: which batches complete, which are dropped and why,
every bag vector, the distinct rows each batch reads per channel, and the
counters that are fixed by the stimulus alone. Where a reset makes the outcome
depend on timing, the batches concerned are marked `either`, and the engine
refuses a stimulus whose later batches would read a row that the reset may have
left in either of two states.
"""
from dataclasses import dataclass, field

from . import bf16, lanes, link, slots

FLUSH_REASONS = {"rx": link.RX_RESET, "core": link.CORE_RESET,
                 "sdram": link.SDRAM_RESET, "board": link.CORE_RESET}
RESET_DOMAINS = {"rx", "core", "sdram", "tx", "qspi", "board", "core_sdram", "sdram_board", "sdram_board_cut",
                 "rx_with_retrain", "rx_retrain", "core_retrain", "rx_streaming"}
# A retrain request in the write that sets or clears a receive reset is
# lost in its crossing or only restarts the training that the reset began,
# and with a core reset its entry and count go with the register file.
RETRAIN_WITH_RESET = {"rx_with_retrain": "rx", "rx_retrain": "rx", "core_retrain": "core"}
HELD_SLACK = 16
CONTROL = 0x002
SERVE_ENABLE = 1 << 4
MEAN_MODE = 1 << 5
RETRAIN_REQUEST = 1 << 8
CLEAR_COUNTERS = 1 << 9
CLEAR_SUSPECT = 1 << 10

COUNTERS = ["LOOKUPS_IN", "BATCHES_DONE", "BATCHES_DROPPED", "OUT_OF_RANGE",
            "CRC_ERRORS", "HEADER_ERRORS", "UPDATES_IN", "FRAMES_DISCARDED"]
ROW_COUNTERS = [f"ROWS_READ[{c}]" for c in range(slots.CHANNELS)]
LINK_COUNTERS = {"CRC_ERRORS", "HEADER_ERRORS", "FRAMES_DISCARDED"}

ERRLOG_DATA = 0x031
ERRLOG_DEPTH = 512

# link loss details of the error log
LOSS_TRAINING = 2
LOSS_RETRAIN_REQUEST = 3
LOSS_FLUSH_HOLD = 4

# loss of a PLL lock
LOCK_PLLS = {"core", "sdram"}
LOCK_MODES = {"stop", "slow"}
SDRAM_CUT = 11
RETENTION_SLACK_NS = 6_400_000
ALL_CHANNELS = (1 << slots.CHANNELS) - 1
LOSS_EYE = 6
LANE_EVENTS = {"rx_lane", "rx_insertion"}

# Counts of the update numbering. A flush or a late go-back leaves them
# inside a range rather than at one value, so each keeps a low and a high.
UPDATE_COUNTERS = ["UPDATES_IN", "UPDATES_LOST", "UPDATE_FRAMES_OUT_OF_ORDER"]
NO_LIMIT = 0xFFFFFFFF
# receiver details of PROTOCOL entries
OPEN_WHILE_OPEN = 1
BAG_COUNT_RANGE = 2
CLOSE_BATCH_ID = 3
LOOKUPS_LAYOUT = 4
UPDATE_SLOT_RANGE = 5
RECORD_OVERRUN = 7
OPEN_NOT_E = 8


class ScenarioError(ValueError):
    pass


def numbers(args, count):
    if len(args) != count:
        raise ScenarioError(f"expected {count} numbers, got {len(args)}")
    return [int(a, 0) for a in args]


@dataclass
class Batch:
    batch_id: int
    bags: int
    open_version: int
    outcome: str = "open"
    reason: int = 0
    either_reason: int = 0
    received: int = 0
    references: int = 0
    drained: bool = False
    mean: bool = False
    # Opened with at most one batch ahead, so that neither its bag state nor
    # its hash buffer holds the OPEN back. A settled OPEN has been taken by
    # the next register write, and a held one waits for serve enable.
    settled: bool = False
    held: bool = False
    dropped_in_segmenter: bool = False
    also_reason: int = 0
    flushed: bool = False
    held_reason: int = 0
    sums: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    flags: set = field(default_factory=set)
    fetched: list = field(default_factory=list)
    unique: list = field(default_factory=lambda: [set() for _ in range(slots.CHANNELS)])

    def __post_init__(self):
        self.sums = [[0] * slots.ELEMENTS for _ in range(self.bags)]
        self.counts = [0] * self.bags

    def rows(self):
        return [len(u) for u in self.unique]


@dataclass
class Flush:
    reason: int
    # a second FLUSH with this reason may follow
    optional: int = 0


@dataclass
class Replay:
    """UPDATE frames from the first lost one on, all still to be taken in order."""
    frames: list = field(default_factory=list)
    good_after: int = 0


class Engine:
    def __init__(self):
        self.mean_mode = False
        self.descriptors = [slots.Descriptor() for _ in range(slots.TABLES)]
        self.base_registers = [0] * slots.TABLES
        self.history = {}
        self.version = 0
        self.sealed_version = 0
        self.order = []
        self.open_batch = None
        self.pending_corrupt = []
        self.link_down = False
        self.serving = True
        self.sequence = 0
        self.records = link.CreditLedger(link.RECORD_CAPACITY)
        self.held_entries = 0
        self.credit_free_frames = 0
        self.updates = link.CreditLedger(link.UPDATE_CAPACITY)
        self.counters = dict.fromkeys(COUNTERS + ROW_COUNTERS, 0)
        self.inexact = set()
        self.line_number = 0
        self.error_log = []
        self.unmodelled = None
        self.retrains = 0
        self.link_went_down = False
        self.updates_written = [0] * slots.CHANNELS

        # update numbering
        self.expected = 0
        self.expected_spread = 0
        self.restart = False
        self.replay = None
        self.timer_only = False
        self.counters["UPDATES_LOST"] = 0
        self.counters["UPDATE_FRAMES_OUT_OF_ORDER"] = 0
        self.spread = dict.fromkeys(UPDATE_COUNTERS, 0)
        self.unconfirmed_updates = 0
        self.unconfirmed_frames = 0
        self.stim_batch_open = False
        self.frames_since_idle = 0
        self.recent_kinds = []
        self.cut_pending = False
        self.wrong_number_pending = False

        # record overrun while serve enable holds the OPEN back
        self.overrun_in = 0
        self.overrun_last = False
        self.overrun_batches = []

        # SDRAM cuts and the rows of the last batch read out
        self.suspect = 0
        self.suspect_logged = 0
        self.sdram_ready = False
        self.settled_version = 0
        self.log_group = 0
        self.free_order = False
        self.rows_from = 0
        # receive lane training
        self.receiver = lanes.Receiver()
        self.powered_up = False
        self.eye_failed = False
        self.link_first_up = False
        self.just_requested = False
        # batch id of an OPEN that the record queue refused in the frame just before
        self.open_just_lost = None
        self.tx_held = False
        self.sdram_held = False
        self.write_resets_running = False

    # stimulus

    def run(self, text):
        for self.line_number, line in enumerate(text.splitlines(), 1):
            tokens = line.split("#", 1)[0].split()
            if tokens:
                self.command(tokens)
        if self.open_batch is not None:
            raise ScenarioError(f"batch {self.open_batch.batch_id} is still open at the end")
        if not self.serving:
            raise ScenarioError("serve enable is still clear at the end")
        if self.tx_held or self.sdram_held:
            raise ScenarioError("a domain reset is still held at the end")
        return self

    def command(self, tokens):
        name, args = tokens[0], tokens[1:]
        requested, self.just_requested = self.just_requested, False
        open_lost, self.open_just_lost = self.open_just_lost, None
        write_resets_running = self.write_resets_running
        self.write_resets_running = name == "event" and args[:1] == ["reset_in_write"]
        try:
            # The first training starts as the receiver leaves reset, so only
            # lane settings at the very top of a stimulus come before it.
            if not self.powered_up and not (name == "event" and args and args[0] in LANE_EVENTS):
                self.powered_up = True
                self.train_link()
            if name == "frame":
                records, updates, length = (int(a, 0) for a in args[:3])
                words = [int(w, 16) for w in args[3:]]
                if len(words) != length:
                    raise ScenarioError("frame word count does not match its length field")
                self.frame(words, records, updates)
            elif name == "reg_write":
                self.reg_write(*numbers(args, 2))
            elif name == "reg_expect":
                self.register_read(*numbers(args, 2))
            elif name == "reg_expect_set":
                values = [int(a, 0) for a in args]
                if len(values) < 3:
                    raise ScenarioError("reg_expect_set needs an address and two values or more")
                for value in values[1:]:
                    self.register_read(values[0], value)
            elif name == "corrupt_next":
                self.pending_corrupt.append(tuple(numbers(args, 2)))
            elif name == "corrupt_nop":
                # Only a lost NOP, so nothing else changes.
                numbers(args, 2)
                self.counters["CRC_ERRORS"] += 1
            elif name == "go_back":
                self.go_back()
            elif name == "replay_timer":
                self.timer_only = numbers(args, 1)[0] > 0
            elif name == "beyond_credit":
                self.beyond_credit(*numbers(args, 2))
                self.credit_free_frames = numbers(args, 2)[0]
            elif name == "record_overrun":
                self.overrun_last = args[2:] == ["last"]
                frames, index = numbers(args[:2] if self.overrun_last else args, 2)
                if not 1 <= index <= frames:
                    raise ScenarioError("record_overrun needs the overrunning frame among those sent beyond credit")
                self.overrun_in = index
                self.credit_free_frames = frames
            elif name == "cut_next":
                numbers(args, 1)
                self.cut_pending = True
            elif name in ("corrupt_flush", "expect_window_stop"):
                numbers(args, 0)
            elif name == "expect_go_back":
                numbers(args, 1)
            elif name == "gap":
                numbers(args, 1)
            elif name == "train_next":
                numbers(args, 0)
                self.train_next(open_lost)
            elif name == "wrong_number_next":
                numbers(args, 0)
                self.wrong_number_pending = True
            elif name == "wait_idle":
                self.wait_idle()
            elif name == "event" and args == ["retrain"] and requested:
                # The ASIC is told of a retrain request and trains into a
                # receiver that the request has already taken down, so
                # nothing more is logged or counted.
                pass
            elif name == "event" and args[:1] == ["reset_in_write"] and write_resets_running:
                # Writes with a reset in them, line after line, come a few us
                # apart, before the transmitter is up again, so the FPGA
                # sends one FLUSH for the whole run of board resets.
                numbers(args[1:], 4)
            elif name == "event":
                self.event(args)
            elif name != "mark":
                raise ScenarioError(f"unknown command {name}")
        except (IndexError, ValueError) as error:
            if isinstance(error, ScenarioError):
                raise ScenarioError(f"line {self.line_number}: {error}") from None
            raise ScenarioError(f"line {self.line_number}: cannot parse {' '.join(tokens[:4])}: {error}") from None

    # register bus

    def reg_write(self, address, value):
        if 0x100 <= address < 0x100 + 2 * slots.TABLES:
            table = (address - 0x100) // 2
            self.check_quiet("a descriptor write")
            if address & 1 == 0:
                self.base_registers[table] = value
                return
            base = self.base_registers[table]
            if base is None:
                raise ScenarioError(f"DESC_COUNT[{table}] written before its base after a reset")
            self.descriptors[table] = slots.Descriptor(enable=bool(base >> 31), base=base & 0x3FFFFF,
                                                       count=value & 0x3FFFFF)
        elif address == CONTROL:
            # Clearing serve enable only holds OPENs back in the record FIFO,
            # so it changes timing and credit but no result.
            if value & ~(SERVE_ENABLE | MEAN_MODE | RETRAIN_REQUEST | CLEAR_COUNTERS | CLEAR_SUSPECT):
                raise ScenarioError(f"CONTROL write 0x{value:08X} is not modelled, only serve enable, mean mode, "
                                    "retrain request, clear counters and clear TABLE_SUSPECT are")
            self.mode_write(bool(value & MEAN_MODE), bool(value & SERVE_ENABLE))
            self.serving = bool(value & SERVE_ENABLE)
            if self.serving:
                self.held_entries = 0
                self.release_overruns()
            if value & CLEAR_SUSPECT:
                self.suspect = 0
            if value & CLEAR_COUNTERS:
                # The counts are fixed again from here, provided nothing is
                # still on its way through the core.
                if self.open_batch is not None:
                    raise ScenarioError("counters cleared with a batch open")
                self.check_quiet("clearing the counters")
                self.counters = dict.fromkeys(self.counters, 0)
                self.inexact = set()
                self.retrains = 0
            if value & RETRAIN_REQUEST:
                self.retrain_request()
        elif address in (lanes.RX_DELAY, lanes.RX_TRAIN):
            # Both take effect at the next training, so a case writes them
            # once the link is up and then asks for a retrain.
            if not self.link_first_up:
                raise ScenarioError(f"register 0x{address:03X} written before the first drain point, "
                                    "while the first training may still read it")
            if address == lanes.RX_DELAY:
                self.receiver.delay = value & 0x7F
            else:
                self.receiver.train = value & 0x7F03
        elif address in (0x004, 0x005):
            pass
        else:
            raise ScenarioError(f"register write to 0x{address:03X} is not modelled")

    def mode_write(self, mean, serving):
        # The segmenter takes CONTROL[5] as a batch opens. An OPEN that may
        # still wait for its bag state or its hash buffer could take either
        # mode, so the model refuses a change while one does. An OPEN held by
        # serve enable alone takes the mode of the write that sets it again.
        # A batch dropped before the segmenter takes its OPEN is opened there
        # all the same, and its BATCH_DROP carries that mode.
        if mean != self.mean_mode:
            waiting = [b for b in self.in_flight() if not (b.settled or b.held)] + self.overrun_batches
            if waiting:
                raise ScenarioError(f"CONTROL[5] changed while the OPEN of batch {waiting[0].batch_id} "
                                    "may still wait in the record FIFO or the segmenter")
            for batch in self.in_flight():
                if batch.held:
                    batch.mean = mean
            self.mean_mode = mean
        if serving:
            for batch in self.in_flight():
                batch.settled, batch.held = batch.settled or batch.held, False

    def retrain_request(self):
        if self.eye_failed:
            # The link is already down, so the request only trains again.
            self.train_link()
            return
        self.link_down_entry(LOSS_RETRAIN_REQUEST)
        self.abort(link.LINK_LOSS)
        self.retrain()
        self.take_replay()
        self.just_requested = True

    def check_quiet(self, what):
        for batch in self.order:
            if isinstance(batch, Batch) and not batch.drained and batch.either_reason == 0:
                raise ScenarioError(f"{what} while batch {batch.batch_id} may still be in the segmenter")

    # receive link

    def frame(self, words, record_cost, update_cost):
        sent = link.parse_rx_frame(words)
        self.recent_kinds = (self.recent_kinds + [sent.kind])[-16:]
        self.hold_records(sent.kind, record_cost)
        for byte, xor in self.pending_corrupt:
            words[byte // 8] ^= xor << (8 * (byte % 8))
        self.pending_corrupt = []

        overrun = False
        if self.overrun_in:
            self.overrun_in -= 1
            overrun = self.overrun_in == 0

        if self.link_down:
            raise ScenarioError("frame sent after a header error without a retrain")
        if self.eye_failed:
            raise ScenarioError("frame sent while a failed eye search holds the link down")
        frame = link.parse_rx_frame(words)
        if frame.sequence != self.sequence and frame.header_ok:
            raise ScenarioError(f"sequence number {frame.sequence}, expected {self.sequence}")
        self.sequence = (self.sequence + 1) & 0xFFFF

        wrong_number = False
        if sent.kind == link.OPEN:
            self.stim_batch_open = True
            wrong_number, self.wrong_number_pending = self.wrong_number_pending, False
        elif sent.kind == link.CLOSE:
            self.stim_batch_open = False

        # A frame cut by a link loss never arrives, and the link retrains.
        if self.cut_pending:
            self.cut_pending = False
            self.inexact |= LINK_COUNTERS
            self.abort(link.LINK_LOSS)
            self.lose_frame(sent)
            self.retrain()
            self.take_replay()
            return
        if not frame.sof_ok:
            raise ScenarioError("a frame without its start byte is a framing error, which is not modelled")

        # The receiver cannot trust the length after a header error, so it
        # treats the following words as a framing error and retrains.
        if not frame.header_ok:
            self.counters["HEADER_ERRORS"] += 1
            self.note_unmodelled("a header error")
            if any(w & 0xFF == link.SOF for w in words[1:]):
                self.inexact.add("HEADER_ERRORS")
            self.abort(link.HEADER)
            self.link_down = True
            self.lose_frame(sent)
            return

        payload_cost = link.frame_cost(frame.kind, frame.payload)
        if payload_cost != (record_cost, update_cost) and frame.crc_ok:
            raise ScenarioError("credit cost on the frame line does not match the frame")

        written = 0
        was_open = self.open_batch is not None
        if frame.kind == link.LOOKUPS and was_open:
            try:
                records = link.parse_lookups(frame.payload)
            except link.PayloadError:
                records = None
            if records is not None and overrun and not frame.crc_ok:
                written = len(records)
                self.records.write(written)
                self.overrun_crc_error(frame, len(records))
                self.lose_frame(sent)
                return
            elif records is not None and overrun:
                written = len(records)
                self.records.write(written)
                self.record_overrun(frame, len(records))
            elif records is not None:
                written = len(records)
                self.records.write(written)
                for record in records:
                    if self.open_batch is None:
                        break   # dropped by its 4097th lookup
                    self.lookup(record)
            elif frame.crc_ok:
                self.receiver_abort(link.PROTOCOL, LOOKUPS_LAYOUT)
        lost_open = overrun and frame.kind == link.OPEN and not was_open
        if overrun and not (frame.kind == link.LOOKUPS and was_open) and not lost_open:
            raise ScenarioError("a record overrun is modelled only in a LOOKUPS frame of an open batch "
                                "or an OPEN with no batch open")

        if not frame.crc_ok:
            self.counters["CRC_ERRORS"] += 1
            self.log(link.CRC, self.open_id(), frame.kind)
            self.abort(link.CRC)
            self.lose_frame(sent)
            return

        self.records.good_frame(frame.record_total, record_cost, written)
        self.updates.good_frame(frame.update_total, update_cost)
        replay = self.replay
        try:
            if frame.kind == link.OPEN and lost_open:
                self.lose_open(frame, *link.parse_open(frame.payload))
            elif frame.kind == link.OPEN and wrong_number:
                # The receiver's entries and the segmenter's drops of both
                # batches meet in the log in free order.
                self.free_order = True
                self.log_group += 1
                self.open(*link.parse_open(frame.payload))
                self.receiver_abort(link.PROTOCOL, OPEN_NOT_E)
                self.free_order = False
            elif frame.kind == link.OPEN:
                batch_id, bags = link.parse_open(frame.payload)
                if replay is None:
                    self.open(batch_id, bags)
                elif replay.good_after == 0:
                    self.open(batch_id, bags)
                    self.receiver_abort(link.PROTOCOL, OPEN_NOT_E)
                else:
                    raise ScenarioError(f"OPEN of batch {batch_id} behind a lost UPDATE frame, which the ASIC "
                                        "may or may not have sent again by then")
            elif frame.kind == link.LOOKUPS:
                # The frame that carries the 4097th lookup arrived in an open batch.
                if not was_open:
                    self.counters["FRAMES_DISCARDED"] += 1
            elif frame.kind == link.CLOSE:
                self.close(*link.parse_close(frame.payload))
            elif frame.kind == link.UPDATE:
                updates = link.parse_update(frame.payload)
                if replay is None:
                    self.accept_frame(updates)
                else:
                    self.drop_frame(updates)
            elif frame.kind != link.NOP:
                raise link.PayloadError(f"unknown frame type 0x{frame.kind:02X}")
        except link.PayloadError as error:
            raise ScenarioError(f"good frame with a bad payload: {error}") from None
        if replay is not None:
            replay.good_after += 1

    # update numbering

    def accept_frame(self, updates):
        for g, data in updates:
            self.update(g, data)
        self.expected = (self.expected + 1) % link.UPDATE_NUMBERS
        self.restart = False
        self.unconfirmed_updates += len(updates)
        self.unconfirmed_frames += 1
        self.frames_since_idle += 1

    def lose_frame(self, sent):
        if sent.kind != link.UPDATE:
            return
        if self.replay is None:
            self.replay = Replay()
        self.replay.frames.append(link.parse_update(sent.payload))
        if self.timer_only:
            self.spread["UPDATE_FRAMES_OUT_OF_ORDER"] = NO_LIMIT

    def drop_frame(self, updates):
        # The first good frame behind a loss is always dropped, because no
        # CREDIT frame can show the loss before it arrives. Later ones may
        # come after the go-back.
        if self.replay.good_after == 0:
            self.counters["UPDATE_FRAMES_OUT_OF_ORDER"] += 1
        else:
            self.widen("UPDATE_FRAMES_OUT_OF_ORDER", 1)
        self.replay.frames.append(updates)

    def widen(self, name, amount):
        if self.spread[name] != NO_LIMIT:
            self.spread[name] = min(NO_LIMIT, self.spread[name] + amount)

    def take_replay(self):
        """Frames of an open go-back, taken in order once the ASIC has resent them."""
        frames = self.replay.frames if self.replay else []
        self.replay = None
        for updates in frames:
            self.accept_frame(updates)
        return frames

    def go_back(self):
        # Every frame taken since the ASIC last saw E may go again and be
        # dropped. The last one always does, since no CREDIT can show it yet.
        if self.replay is None and self.frames_since_idle:
            self.counters["UPDATE_FRAMES_OUT_OF_ORDER"] += 1
            self.widen("UPDATE_FRAMES_OUT_OF_ORDER", self.frames_since_idle - 1)
        elif self.replay is not None:
            self.widen("UPDATE_FRAMES_OUT_OF_ORDER", self.frames_since_idle + len(self.replay.frames))

    def beyond_credit(self, frames, dropped):
        # A full staging refuses one of these frames, and the ones behind it
        # go back with it, so none of them can be placed before the next
        # drain point. The stimulus says how many are dropped at least.
        if frames < 1 or not 0 <= dropped < frames:
            raise ScenarioError("beyond_credit needs a frame count above the frames surely dropped")
        if self.replay is None:
            self.replay = Replay(good_after=1)
        self.counters["UPDATE_FRAMES_OUT_OF_ORDER"] += dropped
        self.spread["UPDATE_FRAMES_OUT_OF_ORDER"] = NO_LIMIT

    def open(self, batch_id, bags):
        if not 1 <= bags <= link.BATCH_BAGS:
            self.refuse_open(batch_id)
            return
        if self.open_batch is not None:
            self.receiver_abort(link.PROTOCOL, OPEN_WHILE_OPEN)
        for batch in self.order:
            if isinstance(batch, Batch) and batch.batch_id == batch_id and not batch.drained:
                raise ScenarioError(f"batch id {batch_id} reused before the earlier one drained")
        clear_way = len(self.in_flight()) <= 1 and not self.overrun_batches
        self.open_batch = Batch(batch_id=batch_id, bags=bags, open_version=self.version, mean=self.mean_mode,
                                settled=clear_way and self.serving, held=clear_way and not self.serving)
        self.order.append(self.open_batch)

    def refuse_open(self, batch_id):
        """An OPEN whose bag count is out of range opens nothing.

        The abort of a batch that was open and the refusal are logged by the
        receiver, and the drop by the segmenter, so the three entries come
        in free order.
        """
        self.free_order = True
        self.log_group += 1
        self.receiver_abort(link.PROTOCOL, OPEN_WHILE_OPEN)
        self.log(link.PROTOCOL, batch_id, BAG_COUNT_RANGE)
        self.free_order = False

    def close(self, batch_id, count):
        batch = self.open_batch
        if batch is None:
            self.counters["FRAMES_DISCARDED"] += 1
            return
        if batch_id != batch.batch_id:
            self.receiver_abort(link.PROTOCOL, CLOSE_BATCH_ID)
            return
        if count != batch.received:
            self.receiver_abort(link.COUNT, 0)
            return
        self.open_batch = None
        if batch.outcome == "drop":
            return
        batch.outcome = "either" if batch.either_reason else "complete"
        batch.reason = batch.either_reason
        self.accumulate(batch)
        self.counters["BATCHES_DONE"] += 1
        for c in range(slots.CHANNELS):
            self.counters[ROW_COUNTERS[c]] += len(batch.unique[c])

    def abort(self, reason):
        batch = self.open_batch
        if batch is None:
            return
        self.open_batch = None
        self.drop(batch, reason)

    def receiver_abort(self, reason, detail):
        """A frame that the receiver rejects with a batch open. It logs its
        own entry with the detail, and the segmenter logs the drop when it
        reads the ABORT, unless it has dropped the batch already."""
        batch = self.open_batch
        if batch is None:
            return
        self.open_batch = None
        self.log(reason, batch.batch_id, detail)
        self.drop(batch, reason, logged=True)

    def drop(self, batch, reason, logged=False):
        if batch.outcome == "drop":
            return
        if batch.either_reason:
            raise ScenarioError(f"batch {batch.batch_id} is dropped after a reset already made it uncertain")
        batch.outcome, batch.reason = "drop", reason
        self.counters["BATCHES_DROPPED"] += 1
        if reason in (link.PROTOCOL, link.COUNT) and not logged:
            self.note_unmodelled("a protocol or count drop")
        self.log(reason, batch.batch_id, 0)

    def record_overrun(self, frame, records):
        """A LOOKUPS frame that finds no room in the receiver's record path.

        The receiver rejects the frame and closes the batch at once, so later
        frames of it are discarded. Its ABORT queues behind the records the
        held OPEN keeps in the record FIFO, and the segmenter drops the batch
        when serve enable lets it read on. Somewhere in the frame a record
        was lost, so at most all but one of its records were counted.
        """
        if self.serving:
            raise ScenarioError("a record overrun is modelled only while serve enable holds the OPEN back")
        if not frame.crc_ok:
            raise ScenarioError("a record overrun in a frame with a bad CRC is not modelled")
        batch, self.open_batch = self.open_batch, None
        self.log(link.PROTOCOL, batch.batch_id, RECORD_OVERRUN)
        self.spread["LOOKUPS_IN"] = self.spread.get("LOOKUPS_IN", 0) + records - 1
        self.overrun_batches.append(batch)

    def overrun_crc_error(self, frame, records):
        """A LOOKUPS frame whose last record the record path refuses, and
        whose CRC then fails.

        Four records take three words, and the last of the four is pushed a
        cycle after its word. Any other last record is refused in the
        receive cycle in which the frame is found bad, so the CRC entry and
        the overrun's PROTOCOL entry arise in one cycle, the CRC entry first
        in source order, both with the batch id. A fourth record is refused
        a cycle later, when the CRC error has closed the batch, and logs
        nothing. Either way the ABORT of the CRC error takes the queue's
        last entry, so the segmenter drops the batch for the CRC error once
        serve enable lets it read on.
        """
        if self.serving:
            raise ScenarioError("a record overrun is modelled only while serve enable holds the OPEN back")
        if not self.overrun_last:
            raise ScenarioError("a record overrun in a frame with a bad CRC is modelled only when the record "
                                "lost is the last of the frame")
        batch, self.open_batch = self.open_batch, None
        self.counters["CRC_ERRORS"] += 1
        self.log(link.CRC, batch.batch_id, frame.kind)
        if records % 4 != 0:
            self.log(link.PROTOCOL, batch.batch_id, RECORD_OVERRUN)
        self.spread["LOOKUPS_IN"] = self.spread.get("LOOKUPS_IN", 0) + records - 1
        batch.held_reason = link.CRC
        self.overrun_batches.append(batch)

    def lose_open(self, frame, batch_id, bags):
        """An OPEN that the full record queue refuses.

        The receiver logs the overrun and closes the batch in itself alone.
        Its ABORT reaches a segmenter with no batch open, which ignores it,
        so the batch gets no entry of its own and no BATCH_DROP, and its
        later frames are discarded as frames of no open batch.
        """
        if self.serving:
            raise ScenarioError("a record overrun is modelled only while serve enable holds the OPEN back")
        if self.replay is not None:
            raise ScenarioError("an OPEN lost at the record queue behind a lost UPDATE frame is not modelled")
        if not 1 <= bags <= link.BATCH_BAGS:
            raise ScenarioError("OPEN with a bag count outside 1 to 256 is not modelled")
        self.log(link.PROTOCOL, batch_id, RECORD_OVERRUN)
        self.open_just_lost = batch_id

    def release_overruns(self):
        for batch in self.overrun_batches:
            self.drop(batch, batch.held_reason or link.PROTOCOL, logged=True)
        self.overrun_batches = []

    # segmenter

    def lookup(self, record):
        batch = self.open_batch
        batch.received += 1
        if batch.received > link.BATCH_LOOKUPS:
            self.inexact |= {"LOOKUPS_IN", "OUT_OF_RANGE"}
            self.receiver_abort(link.COUNT, 0)
            return
        if batch.dropped_in_segmenter:
            return
        self.counters["LOOKUPS_IN"] += 1

        if record.bag >= batch.bags:
            self.inexact |= {"LOOKUPS_IN", "OUT_OF_RANGE"}
            batch.dropped_in_segmenter = True
            self.drop(batch, link.BAG_RANGE)
            return

        batch.counts[record.bag] += 1
        if self.descriptors[record.table] is None:
            raise ScenarioError(f"table {record.table} is used before its descriptor is written again")
        g = slots.resolve(self.descriptors[record.table], record.row, record.reserved)
        if g is None:
            self.counters["OUT_OF_RANGE"] += 1
            batch.flags.add(record.bag)
            return

        batch.unique[g % slots.CHANNELS].add(g)
        batch.fetched.append((record.bag, g, record.weight))
        batch.references += 1

    def accumulate(self, batch):
        # Sums are formed only for a batch that can complete, because a dropped
        # batch may hold lookups (from a corrupt frame) of rows never loaded.
        for bag, g, weight in batch.fetched:
            if bag in batch.flags:
                continue
            elements, scale = slots.unpack_slot(self.slot_at(g, batch.open_version, batch.batch_id))
            factor = scale * weight
            sums = batch.sums[bag]
            for j, element in enumerate(elements):
                sums[j] += element * factor
        batch.fetched = []

    def slot_at(self, g, version, batch_id):
        visible = [data for stamp, data in self.history.get(g, []) if stamp < version]
        if not visible:
            raise ScenarioError(f"batch {batch_id} reads slot {g}, which was never loaded")
        if visible[-1] is None:
            raise ScenarioError(f"batch {batch_id} reads slot {g}, whose contents a reset left uncertain")
        return visible[-1]

    # updates

    def update(self, g, data):
        # An update beyond the device is dropped from its frame and logged.
        # It still takes its index in the write count, so it is neither
        # counted nor written.
        slots.unpack_slot(data)
        if g >= slots.GLOBAL_SLOTS:
            self.log(link.PROTOCOL, 0, UPDATE_SLOT_RANGE)
            return
        self.history.setdefault(g, []).append((self.version, bytes(data)))
        self.version += 1
        self.counters["UPDATES_IN"] += 1
        self.updates_written[g % slots.CHANNELS] += 1

    def lose_updates(self, everything=False):
        for g, history in self.history.items():
            if everything or any(stamp >= self.sealed_version for stamp, _ in history):
                history.append((self.version, None))
        self.version += 1

    # drain points and events

    def wait_idle(self):
        if self.eye_failed:
            raise ScenarioError("drain point while a failed eye search holds the link down")
        self.link_first_up = True
        if not self.serving and any(isinstance(b, Batch) and not b.drained for b in self.order):
            raise ScenarioError("drain point with serve enable clear and a batch still to come out")

        # The testbench waits here until E has passed every UPDATE frame,
        # and with no batch open also until every update is confirmed.
        self.take_replay()
        self.frames_since_idle = 0
        if not self.stim_batch_open:
            self.unconfirmed_updates = 0
            self.unconfirmed_frames = 0
            self.settled_version = self.version
        for batch in self.batches():
            batch.flushed = False
        for batch in self.order:
            if isinstance(batch, Batch) and batch is not self.open_batch and not batch.drained:
                batch.drained = True
                if batch.outcome == "complete":
                    self.sealed_version = max(self.sealed_version, batch.open_version)
                    # The channels start their power-up together, so a batch
                    # that read a row shows them initialised.
                    if any(batch.rows()):
                        self.sdram_ready = True

    def event(self, args):
        kind = args[0]
        if kind == "reset":
            domain, cycles = args[1], int(args[2], 0)
            if domain not in RESET_DOMAINS or cycles < 1 or len(args) > 4:
                raise ScenarioError(f"bad reset event {' '.join(args)}")
            # The frames still to send when the reset is written reach no
            # open batch, so only LOOKUPS of the batch it drops may be among them.
            if len(args) == 4:
                left = int(args[3], 0)
                recent = self.recent_kinds[-left - 1:] if left >= 0 else []
                if (domain != "rx" or left < 0 or self.open_batch is None or len(recent) < left + 1
                        or any(k != link.LOOKUPS for k in recent)):
                    raise ScenarioError(f"bad reset event {' '.join(args)}, the frames still to send "
                                        "must be LOOKUPS of the open batch")
            self.reset(domain)
        elif kind == "reset_hold":
            # A transmit reset held over later lines acts when it begins,
            # and an SDRAM reset when it ends, because its flush waits.
            if args[1:] not in (["tx"], ["sdram"]) or self.tx_held or self.sdram_held:
                raise ScenarioError(f"bad reset hold {' '.join(args)}, only one of tx and sdram is held")
            if args[1] == "tx":
                self.tx_held = True
                self.reset("tx")
            else:
                self.sdram_held = True
        elif kind == "reset_release":
            if args[1:] == ["tx"] and self.tx_held:
                self.tx_held = False
            elif args[1:] == ["sdram"] and self.sdram_held:
                self.sdram_held = False
                self.reset("sdram")
            else:
                raise ScenarioError(f"bad reset release {' '.join(args)}")
        elif kind == "retrain_request":
            # CONTROL[8] written with the held reset bits kept
            numbers(args[1:], 0)
            self.retrain_request()
        elif kind == "reset_walk_end":
            # The testbench times this reset against the walk, which changes
            # when it lands but not what it does.
            domain = args[1]
            cycles, references, _ = numbers(args[2:], 3)
            if domain not in ("rx", "sdram") or cycles < 1 or references < 1:
                raise ScenarioError(f"bad reset event {' '.join(args)}")
            self.reset(domain)
        elif kind in ("link_loss", "retrain") and self.eye_failed:
            raise ScenarioError(f"{kind} while a failed eye search holds the link down is not modelled")
        elif kind in ("link_loss", "retrain"):
            # A stopped clock can leave a partial word in the receiver, so the
            # error counters are no longer fixed after a link loss.
            if kind == "link_loss":
                numbers(args[1:], 1)
                self.inexact |= LINK_COUNTERS
                self.note_unmodelled("a link loss")
            else:
                self.link_down_entry(LOSS_TRAINING)
            self.abort(link.LINK_LOSS)
            self.retrain()
            self.take_replay()
        elif kind == "rx_drift":
            numbers(args[1:], 1)
        elif kind == "lock_loss":
            self.lock_loss(args[1:])
        elif kind == "rx_lane":
            lane, lag, jitter = numbers(args[1:], 3)
            self.receiver.lanes[lane] = lanes.Lane(lag, jitter)
        elif kind == "rx_insertion":
            self.receiver.insertion = numbers(args[1:], 1)[0]
        elif kind in ("wait_us", "wait_bags"):
            numbers(args[1:], 1)
        elif kind in ("reset_pulse", "reset_in_write"):
            # A pulse shorter than the close of the SDRAM channels lets the
            # core out of reset first, which then flushes once more
            # (SDRAM_RESET). The written register is not modelled.
            numbers(args[1:], 2 if kind == "reset_pulse" else 4)
            self.reset("board")
            self.order[-1].optional = link.SDRAM_RESET
        else:
            raise ScenarioError(f"unknown event {kind}")

    def train_next(self, open_lost):
        """The ASIC trains from the word after the last frame.

        Behind an OPEN that the record queue refused, the first TRAIN word
        takes the link down in the receive cycle of the refusal, while the
        batch is still open in the receiver. Its LINK_LOSS entry then
        carries the batch id and arises in the same cycle as the PROTOCOL
        entry, so it is written first, in the receiver's source order.
        """
        if self.eye_failed:
            raise ScenarioError("train_next while a failed eye search holds the link down is not modelled")
        if open_lost is None:
            self.link_down_entry(LOSS_TRAINING)
        else:
            overrun = link.PROTOCOL << 24 | open_lost << 8 | RECORD_OVERRUN
            if not self.error_log or self.error_log[-1][0] != overrun:
                raise ScenarioError("train_next behind a lost OPEN with a full error log is not modelled")
            self.error_log.pop()
            self.log(link.LINK_LOSS, open_lost, LOSS_TRAINING)
            self.retrains += 1
            self.link_went_down = True
            self.log(link.PROTOCOL, open_lost, RECORD_OVERRUN)
        self.abort(link.LINK_LOSS)
        self.retrain()
        self.take_replay()

    def retrain(self):
        self.link_down = False
        self.sequence = 0
        self.records.retrain()
        self.updates.retrain()
        self.train_link()

    def train_link(self):
        """Eye search of a training. A lane still too narrow after its second
        search keeps the link down until a retrain request, with a LINK_LOSS
        entry and a count in RETRAINS."""
        try:
            up = self.receiver.training()
        except lanes.LaneError as error:
            raise ScenarioError(str(error)) from None
        self.eye_failed = not up
        if not up:
            self.log(link.LINK_LOSS, 0, LOSS_EYE)
            self.retrains += 1

    def eye_registers(self):
        """RX_EYE[k] as the last search left them."""
        return [eye.register() for eye in self.receiver.eyes]

    def hold_records(self, kind, record_cost):
        """Refuse a stimulus that a held OPEN stops for good.

        With serve enable clear the record FIFO keeps the OPEN and everything
        behind it, so their credit never comes back. The testbench drains the
        link before the register write that would set serve enable again, so
        a frame past the credit would wait for ever. The segmenter's first
        stages take a few entries off the FIFO, which HELD_SLACK allows for.
        """
        if self.credit_free_frames:
            self.credit_free_frames -= 1
            return
        if self.serving or (kind != link.OPEN and not self.held_entries):
            return
        self.held_entries += record_cost
        if self.held_entries > link.RECORD_CAPACITY + HELD_SLACK:
            raise ScenarioError(f"{self.held_entries} record credits sent behind an OPEN that serve enable holds, "
                                f"above the {link.RECORD_CAPACITY} the ASIC has, so the link can never drain")

    def reset(self, domain):
        if domain not in ("qspi", "tx"):
            self.held_entries = 0
        if domain == "qspi":
            return
        if domain == "core_sdram":
            self.reset_core_sdram()
            return
        # A retrain request in the write of a core reset takes the link down
        # before the reset starts, so the flush finds it down already.
        link_was_up = domain != "core_retrain"
        if domain in RETRAIN_WITH_RESET:
            domain = RETRAIN_WITH_RESET[domain]
        # The frame it cuts belongs to the open batch, which the flush drops.
        if domain == "rx_streaming":
            domain = "rx"
        if domain in ("sdram_board", "sdram_board_cut") or (domain == "board" and self.sdram_held):
            # The board reset takes over an SDRAM soft reset in its stop,
            # discard or hold. The domain may leave reset after the core,
            # which then flushes once more (SDRAM_RESET).
            self.sdram_held = False
            self.reset("board")
            self.order[-1].optional = link.SDRAM_RESET
            return
        if self.sdram_held:
            raise ScenarioError(f"a {domain} reset while an SDRAM reset is held is not modelled")
        self.inexact |= set(self.counters) - set(UPDATE_COUNTERS)
        idle_core = domain == "core" and self.idle() and not self.suspect
        if domain == "rx" and self.idle():
            self.link_went_down = True
        elif not idle_core:
            self.note_unmodelled(f"a {domain} reset")
        if domain == "tx" and self.overrun_batches:
            raise ScenarioError("a transmit reset with a record overrun waiting is not modelled")
        if domain == "tx":
            self.mark_either(link.TX_RESET)
            # A batch that a flush let finish its readout may still be in
            # the transmitter, and is then reported again (TX_RESET).
            for batch in self.batches():
                if batch.flushed and batch.outcome == "either":
                    batch.also_reason = link.TX_RESET
            return
        # An idle core reset leaves the receiver in its failed search, and
        # only a retrain request or a receive reset trains again.
        held_down = idle_core and self.eye_failed
        if domain in ("core", "sdram") and self.eye_failed and not held_down:
            raise ScenarioError(f"a {domain} reset while a failed eye search holds the link down is not modelled")
        if domain in ("rx", "board"):
            self.receiver.reset()
        if domain in ("core", "board"):
            self.receiver.reset_registers()

        # The flush reads past the held OPEN and throws away the ABORT of
        # an overrun, if the reset left one.
        reason = FLUSH_REASONS[domain]
        for batch in self.overrun_batches:
            batch.outcome = "either"
        self.overrun_batches = []
        self.mark_either(reason)
        for batch in self.in_flight():
            batch.flushed = True
        if self.open_batch is not None:
            batch, self.open_batch = self.open_batch, None
            batch.outcome, batch.reason = "either", reason
        self.order.append(Flush(reason))
        for batch in self.order:
            if isinstance(batch, Batch):
                batch.drained = True

        self.flush_numbering(domain)
        if domain in ("sdram", "board"):
            self.sdram_ready = False
        if domain == "board":
            self.rows_from = len(self.order)
            self.lose_updates(everything=True)
        if domain in ("core", "board"):
            self.suspect_logged = 0
            self.log_cut()
        if domain in ("core", "board"):
            self.serving = True
            self.mean_mode = False
            self.descriptors = [None] * slots.TABLES
            self.base_registers = [None] * slots.TABLES
        if held_down:
            self.sequence = 0
            self.records.retrain()
            self.updates.retrain()
        else:
            self.retrain()

        # With nothing in flight, a core reset leaves an empty register file.
        # The link goes down inside the reset, so its count and interrupt go
        # with the rest of the register file, but the receiver holds its
        # LINK_LOSS entry through the reset and logs it afterwards.
        if idle_core:
            self.counters.update({name: 0 for name in self.counters if name not in UPDATE_COUNTERS})
            self.error_log = []
            self.retrains = 0
            self.link_went_down = False
            if link_was_up and not held_down:
                self.log(link.LINK_LOSS, 0, LOSS_FLUSH_HOLD)

    def reset_core_sdram(self):
        """CONTROL[0] and CONTROL[1] in one write.

        The core reset clears CONTROL[1] a few hundred ns later, before the
        channels may have stopped, and the SDRAM soft reset still runs to
        its end: the pool discards, UPDATES_WRITTEN restarts and the SDRAM is
        initialised again. Its flush joins the core's or follows it, so a
        batch in flight may be dropped with either reason and a second
        FLUSH (SDRAM_RESET) may come.
        """
        flying = self.in_flight()
        self.reset("core")
        self.order[-1].optional = link.SDRAM_RESET
        for batch in flying:
            if batch.outcome == "either":
                batch.also_reason = link.SDRAM_RESET
        self.sdram_ready = False
        self.updates_written = [0] * slots.CHANNELS
        self.widen("UPDATES_LOST", link.UPDATE_CAPACITY)

    # loss of a PLL lock

    def lock_loss(self, args):
        if len(args) < 3 or args[0] not in LOCK_PLLS or args[2] not in LOCK_MODES:
            raise ScenarioError(f"bad lock loss event {' '.join(args)}")
        pll, hold_ns, extra = args[0], int(args[1], 0), args[3:]
        if self.overrun_batches:
            raise ScenarioError("a lock loss with a record overrun waiting is not modelled")
        if hold_ns < 1 or len(extra) != (1 if pll == "sdram" else 0):
            raise ScenarioError(f"bad lock loss event {' '.join(args)}")
        if pll == "sdram":
            self.sdram_cut(hold_ns, int(extra[0], 0))
        else:
            self.core_lock_loss()

    def in_flight(self):
        return [b for b in self.order if isinstance(b, Batch) and not b.drained]

    def sdram_cut(self, hold_ns, open_mask):
        """The SDRAM domain reset at once, with no close of the devices.

        The testbench drops the lock while every channel of `open_mask` has a
        read burst on its pins and every other channel has its banks closed.
        That needs one closed batch in its fetch, with rows on exactly those
        channels, and no update left unwritten, so that the drop, the log and
        the cut flags all follow from the stimulus.
        """
        if not 0 <= open_mask <= ALL_CHANNELS:
            raise ScenarioError(f"channel mask {open_mask} of a lock loss")
        if not self.sdram_ready:
            raise ScenarioError("SDRAM lock loss before a batch has shown the channels initialised")
        if self.open_batch is not None:
            raise ScenarioError("SDRAM lock loss with a batch open, whose drop the receiver and the flush share")
        if self.version != self.settled_version or self.replay is not None:
            raise ScenarioError("SDRAM lock loss with updates not yet confirmed as written")
        flying = self.in_flight()
        if len(flying) > 1:
            raise ScenarioError("SDRAM lock loss with more than one batch in flight")
        if flying:
            batch = flying[0]
            reading = sum(1 << c for c in range(slots.CHANNELS) if batch.unique[c])
            if batch.outcome != "complete" or reading != open_mask or not reading:
                raise ScenarioError(f"batch {batch.batch_id} reads on channels {reading:04b}, "
                                    f"the lock loss aims at read bursts on {open_mask:04b}")
        elif open_mask:
            raise ScenarioError("SDRAM lock loss aimed at read bursts with no batch in flight")

        # The batch in its fetch is dropped by the flush, and the receiver
        # logs the link hold. The two entries come from different units, so
        # their order is free.
        self.free_order = True
        self.log_group += 1
        for batch in flying:
            self.counters["BATCHES_DONE"] -= 1
            self.inexact |= set(ROW_COUNTERS)
            self.drop(batch, link.SDRAM_RESET)
        self.link_down_entry(LOSS_FLUSH_HOLD)
        self.free_order = False

        self.order.append(Flush(link.SDRAM_RESET))
        for batch in self.order:
            if isinstance(batch, Batch):
                batch.drained = True
        self.flush_numbering("sdram")
        self.updates_written = [0] * slots.CHANNELS
        self.sdram_ready = False
        self.retrain()

        # Rows of the open pages may be lost, and every row of a channel if
        # the lock stayed lost beyond the retention slack. The model does not
        # know which pages were open, so it takes every row of the channel.
        lost = open_mask if hold_ns < RETENTION_SLACK_NS else ALL_CHANNELS
        for g, history in self.history.items():
            if lost >> (g % slots.CHANNELS) & 1:
                history.append((self.version, None))
        self.version += 1
        self.settled_version = self.version

        self.suspect |= ALL_CHANNELS | open_mask << slots.CHANNELS
        self.log_cut()

    def log_cut(self):
        fresh = self.suspect & ALL_CHANNELS & ~self.suspect_logged
        if fresh:
            self.log(SDRAM_CUT, 0, self.suspect)
            self.suspect_logged |= fresh

    def core_lock_loss(self):
        """The core reset by its PLL, with the register file and LAST_BATCH_ROWS.

        Batches still in flight are lost without a report of their own, and
        the FLUSH covers them. The receive link accepts nothing while the
        core is in reset, so it goes down inside the reset, and its count in
        RETRAINS goes with the rest of the register file. The receiver holds
        its LINK_LOSS entry through the reset, so after it the log holds that
        entry and the SDRAM_CUT entry of a TABLE_SUSPECT that is not zero,
        logged once more. The two come from different units, so their order
        is free; the RTL writes the cut first.
        """
        if self.open_batch is not None:
            raise ScenarioError("core lock loss with a batch open, whose drop the receiver may log")
        flying = self.in_flight()
        held_down = self.eye_failed
        self.mark_either(link.CORE_RESET)
        self.order.append(Flush(link.CORE_RESET))
        for batch in self.order:
            if isinstance(batch, Batch):
                batch.drained = True

        # register file reset, then the resend of the updates not confirmed
        self.counters = dict.fromkeys(self.counters, 0)
        self.inexact = set(ROW_COUNTERS) if flying else set()
        self.error_log = []
        self.retrains = 0
        self.link_went_down = False
        self.rows_from = len(self.order)
        self.suspect_logged = 0
        self.flush_numbering("core")
        self.serving = True
        self.mean_mode = False
        self.descriptors = [None] * slots.TABLES
        self.base_registers = [None] * slots.TABLES
        self.retrain()

        self.free_order = True
        self.log_group += 1
        self.log_cut()
        if not held_down:
            self.log(link.LINK_LOSS, 0, LOSS_FLUSH_HOLD)
        self.free_order = False

    def flush_numbering(self, domain):
        """Restart of E, and the resend of every update not confirmed.

        The ASIC resends at least the frames of an open go-back and at most
        every update since the last point where all were confirmed. Resent
        updates carry the data they had, in their first order and ahead of
        the next OPEN, so the slots end as if none had been lost.
        """
        window = self.replay.frames if self.replay else []
        self.replay = None
        window_updates = sum(len(f) for f in window)
        taken_updates, taken_frames = self.unconfirmed_updates, self.unconfirmed_frames

        if domain in ("core", "board"):
            # the counters restart with the register file
            self.counters.update(dict.fromkeys(UPDATE_COUNTERS, 0))
            self.spread = dict.fromkeys(UPDATE_COUNTERS, 0)
            self.spread["UPDATES_IN"] = taken_updates
        else:
            self.widen("UPDATES_IN", window_updates + taken_updates)
        if domain == "sdram":
            self.widen("UPDATES_LOST", min(link.UPDATE_CAPACITY, window_updates + taken_updates))

        self.expected = 0
        self.restart = True
        self.expected_spread = taken_frames
        for updates in window:
            for g, data in updates:
                self.update(g, data)
            self.expected = (self.expected + 1) % link.UPDATE_NUMBERS
            self.restart = False
        self.unconfirmed_updates = window_updates + taken_updates
        self.unconfirmed_frames = len(window) + taken_frames
        self.frames_since_idle = 0

    def mark_either(self, reason):
        for batch in self.order:
            if not isinstance(batch, Batch) or batch.drained:
                continue
            if batch.outcome == "drop":
                raise ScenarioError(f"batch {batch.batch_id} was dropped before the reset and is not drained")
            batch.either_reason = reason
            if batch.outcome in ("complete", "either"):
                batch.outcome, batch.reason = "either", reason

    # error log and link counts

    def open_id(self):
        return 0 if self.open_batch is None else self.open_batch.batch_id

    def log(self, code, batch_id, detail):
        if not self.free_order:
            self.log_group += 1
        if len(self.error_log) < ERRLOG_DEPTH:
            self.error_log.append((code << 24 | batch_id << 8 | detail, self.log_group))

    def register_read(self, address, value):
        if address == ERRLOG_DATA and self.error_log:
            self.error_log.pop(0)

    def note_unmodelled(self, what):
        if self.unmodelled is None:
            self.unmodelled = what

    def check_modelled(self, what):
        if self.unmodelled is not None:
            raise ScenarioError(f"{what} after {self.unmodelled} is not modelled")

    # The receiver writes the link loss entry as the link goes down, before
    # the segmenter takes the ABORT and logs the drop.
    def link_down_entry(self, detail):
        self.log(link.LINK_LOSS, self.open_id(), detail)
        self.retrains += 1
        self.link_went_down = True

    # A receive reset clears the receiver instead of taking its link down,
    # so with no batch or update in flight it logs nothing and is not a
    # retrain.
    def idle(self):
        in_flight = any(isinstance(b, Batch) and not b.drained for b in self.order)
        return self.open_batch is None and not in_flight and self.version == self.sealed_version

    def log_entries(self):
        """Error-log entries in the order they are written.

        The receiver's entry of a drop comes before the segmenter's, also
        with the record FIFO empty at the ABORT, because the receiver's
        entry crosses in the small error FIFO and the ABORT behind the
        record FIFO's output stages (error_log_empty_fifo_order).
        """
        self.check_modelled("the error log")
        return [entry for entry, _ in self.error_log]

    def log_groups(self):
        """Error-log entries as groups in log order, each group in free order."""
        self.check_modelled("the error log")
        groups = []
        for n, (entry, group) in enumerate(self.error_log):
            if n and group == self.error_log[n - 1][1]:
                groups[-1].append(entry)
            else:
                groups.append([entry])
        return groups

    def last_batch_rows(self):
        """LAST_BATCH_ROWS, from the last complete batch since it was cleared."""
        rows = [0] * slots.CHANNELS
        for item in self.order[self.rows_from:]:
            if isinstance(item, Batch) and item.outcome == "either":
                raise ScenarioError(f"LAST_BATCH_ROWS after batch {item.batch_id}, which may or may not complete")
            if isinstance(item, Batch) and item.outcome == "complete":
                rows = item.rows()
        return rows

    def link_counts(self):
        """RETRAINS and the UPDATES_WRITTEN of each channel.

        The write counts are final only once every channel has read after its
        last write, which the case must arrange.
        """
        self.check_modelled("RETRAINS and UPDATES_WRITTEN")
        return self.retrains, list(self.updates_written)

    # results

    def bag_values(self, batch, bag):
        """Status byte and values of one BAG frame."""
        mode = link.STATUS_MEAN if batch.mean else 0
        if bag in batch.flags:
            return mode | link.STATUS_FLAG, [0] * slots.ELEMENTS
        if batch.mean:
            return mode, [bf16.mean(s, batch.counts[bag]) for s in batch.sums[bag]]
        return mode, [bf16.from_int(s) for s in batch.sums[bag]]

    def batches(self):
        return [b for b in self.order if isinstance(b, Batch)]

    def exact_counters(self):
        return {k: v for k, v in self.counters.items()
                if k not in self.inexact and self.spread.get(k, 0) == 0}

    def counter_ranges(self):
        """Counters known only within a range, as (low, high)."""
        ranges = {}
        for name, spread in self.spread.items():
            if spread and name not in self.inexact:
                low = self.counters[name]
                ranges[name] = (low, NO_LIMIT if spread == NO_LIMIT else low + spread)
        return ranges

    def sequence_register(self):
        """UPDATE_SEQ_EXPECTED as a (low, high) range, or None when not fixed."""
        if self.restart and self.expected_spread:
            return None
        low = self.expected | self.restart << 8
        if self.expected + self.expected_spread >= link.UPDATE_NUMBERS:
            return None
        return low, low + self.expected_spread

    def expect_lines(self):
        lines = []
        for item in self.order:
            if isinstance(item, Flush):
                lines.append(f"flush {item.reason}")
                if item.optional:
                    lines.append(f"flush_optional {item.optional}")
                continue
            # A mean batch is marked, and every frame of it must carry the
            # mode bit. A batch without the mark is summed.
            start = f"batch {item.batch_id} {item.bags}" + (" mean" if item.mean else "")
            if item.outcome == "drop":
                lines.append(f"{start} drop {item.reason}")
                continue
            if item.outcome == "complete":
                lines.append(f"{start} complete")
            elif item.also_reason:
                lines.append(f"{start} either {item.reason} {item.also_reason}")
            else:
                lines.append(f"{start} either {item.reason}")
            for bag in range(item.bags):
                status, values = self.bag_values(item, bag)
                lines.append(f"bag {item.batch_id} {bag} {status} " + " ".join(f"{v:04x}" for v in values))
            lines.append(f"rows {item.batch_id} " + " ".join(str(n) for n in item.rows()))
            lines.append(f"references {item.batch_id} {item.references}")
        for name, value in self.exact_counters().items():
            lines.append(f"counter {name} {value}")
        for name, (low, high) in self.counter_ranges().items():
            lines.append(f"counter_range {name} {low} {high}")
        sequence = self.sequence_register()
        if sequence and sequence[0] == sequence[1]:
            lines.append(f"counter UPDATE_SEQ_EXPECTED {sequence[0]}")
        elif sequence:
            lines.append(f"counter_range UPDATE_SEQ_EXPECTED {sequence[0]} {sequence[1]}")
        return lines


def run(text):
    return Engine().run(text)
