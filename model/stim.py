"""Writer for stimulus files, keeping sequence numbers and running totals."""
from . import link
from .engine import CONTROL, RETRAIN_REQUEST

RETRAIN_EVENTS = {"link_loss", "retrain", "retrain_request"}
RETRAIN_RESETS = {"rx", "core", "sdram", "board", "core_sdram", "sdram_board", "sdram_board_cut", "rx_with_retrain",
                  "rx_retrain", "core_retrain", "rx_streaming"}
RESET_EVENTS = {"reset", "reset_walk_end"}
BOARD_PULSES = {"reset_pulse", "reset_in_write"}


def descriptor_writes(table, base, count, enable=True):
    return [(0x100 + 2 * table, base | (1 << 31 if enable else 0)), (0x101 + 2 * table, count)]


class StimWriter:
    def __init__(self):
        self.lines = []
        self.sequence = 0
        self.record_total = 0
        self.update_total = 0
        self.update_frames = 0
        self.cut_pending = False

    def comment(self, text):
        self.lines.append(f"# {text}")

    def mark(self, name):
        self.lines.append(f"mark {name}")

    def reg_write(self, address, value):
        self.lines.append(f"reg_write 0x{address:03X} 0x{value:08X}")
        if address == CONTROL and value & RETRAIN_REQUEST:
            self.restart()

    def reg_expect(self, address, value):
        self.lines.append(f"reg_expect 0x{address:03X} 0x{value:08X}")

    def reg_expect_set(self, address, values):
        """Reads of one register that must return these values in any order."""
        self.lines.append(f"reg_expect_set 0x{address:03X} " + " ".join(f"0x{v:08X}" for v in values))

    def descriptor(self, table, base, count, enable=True):
        for address, value in descriptor_writes(table, base, count, enable):
            self.reg_write(address, value)

    # UPDATE and OPEN frames leave their number at zero. The ASIC model
    # numbers them as it sends, because a go-back or a flush changes the
    # numbers in a way only the run decides.
    def frame(self, kind, payload, number=0):
        records, updates = link.frame_cost(kind, payload)
        self.record_total = (self.record_total + records) & link.MASK32
        self.update_total = (self.update_total + updates) & link.MASK32
        if kind == link.UPDATE:
            self.update_frames += 1
        words = link.build_rx_frame(kind, payload, self.sequence, self.record_total, self.update_total, number)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.lines.append(f"frame {records} {updates} {len(words)} " + " ".join(f"{w:016x}" for w in words))
        if self.cut_pending:
            self.cut_pending = False
            self.restart()
        return words

    def open(self, batch_id, bags):
        return self.frame(link.OPEN, link.open_payload(batch_id, bags))

    def lookups(self, records):
        for start in range(0, len(records), link.LOOKUPS_PER_FRAME):
            self.frame(link.LOOKUPS, link.lookups_payload(records[start:start + link.LOOKUPS_PER_FRAME]))

    def close(self, batch_id, count):
        return self.frame(link.CLOSE, link.close_payload(batch_id, count))

    def updates(self, updates):
        for start in range(0, len(updates), link.UPDATES_PER_FRAME):
            self.frame(link.UPDATE, link.update_payload(updates[start:start + link.UPDATES_PER_FRAME]))

    def nop(self, number=0):
        return self.frame(link.NOP, [], number)

    def corrupt_next(self, byte, xor):
        self.lines.append(f"corrupt_next {byte} 0x{xor:02X}")

    def corrupt_nop(self, byte, xor):
        self.lines.append(f"corrupt_nop {byte} 0x{xor:02X}")

    def cut_next(self, words):
        """Stop the link clock after this many words of the next frame."""
        self.lines.append(f"cut_next {words}")
        self.cut_pending = True

    def train_next(self):
        """The ASIC trains from the word after the frame before, with no IDLE between."""
        self.lines.append("train_next")
        self.restart()

    def wrong_number_next(self):
        """The next OPEN carries the number after the one due, in a good frame."""
        self.lines.append("wrong_number_next")

    def corrupt_flush(self):
        self.lines.append("corrupt_flush")

    def expect_go_back(self, number):
        self.lines.append(f"expect_go_back {number}")

    def expect_window_stop(self):
        self.lines.append("expect_window_stop")

    def go_back(self):
        self.lines.append("go_back")

    def replay_timer(self, words):
        self.lines.append(f"replay_timer {words}")

    def beyond_credit(self, frames, dropped=0):
        self.lines.append(f"beyond_credit {frames} {dropped}")

    def record_overrun(self, frames, index, last=False):
        """The next frames ignore the credit, and frame `index` of them finds the record path full.

        With `last`, the stimulus has the record path refuse exactly the last
        record of that frame.
        """
        self.lines.append(f"record_overrun {frames} {index}" + (" last" if last else ""))

    def gap(self, words):
        self.lines.append(f"gap {words}")

    def wait_idle(self):
        self.lines.append("wait_idle")

    def event(self, *tokens):
        self.lines.append("event " + " ".join(str(t) for t in tokens))

        # Both ends zero their counts on a retrain, so totals and sequence
        # numbers start again from zero.
        if (tokens[0] in RETRAIN_EVENTS or (tokens[0] in RESET_EVENTS and tokens[1] in RETRAIN_RESETS)
                or tokens[0] == "lock_loss" or tokens[0] in BOARD_PULSES):
            self.restart()

    def restart(self):
        self.sequence = 0
        self.record_total = 0
        self.update_total = 0

    def text(self):
        return "\n".join(self.lines) + "\n"
