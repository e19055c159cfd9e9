import pytest

from model import bf16, engine, link, slots
from model.engine import ScenarioError
from model.scenario import Scenario


def setup(seed=1):
    scenario = Scenario(seed)
    scenario.table(0, 0, 1000)
    scenario.table(1, 3670000, 100)     # rows 16 and up fall beyond the device
    scenario.table(2, 5000, 10, enable=False)
    return scenario


def run(scenario):
    return engine.run(scenario.stim.text())


def mean_on(scenario, on=True):
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | (engine.MEAN_MODE if on else 0))


def slot(elements, scale):
    return slots.pack_slot(list(elements), scale)


def expected_bag(scenario, records):
    sums = [0] * 64
    for r in records:
        elements, scale = slots.unpack_slot(scenario.loaded[scenario.g(r.table, r.row)])
        for j in range(64):
            sums[j] += elements[j] * scale * r.weight
    return [bf16.from_int(s) for s in sums]


def test_simple_batch_matches_hand_sum():
    scenario = setup()
    records = [scenario.lookup(0, row, bag) for row, bag in [(1, 0), (2, 0), (1, 1), (3, 1)]]
    scenario.batch(10, 2, records)
    model = run(scenario)
    batch = model.batches()[0]
    assert batch.outcome == "complete"
    assert model.bag_values(batch, 0) == (0, expected_bag(scenario, records[:2]))
    assert model.bag_values(batch, 1) == (0, expected_bag(scenario, records[2:]))
    assert batch.rows() == [0, 1, 1, 1]
    assert model.exact_counters()["LOOKUPS_IN"] == 4


def test_empty_bag_is_positive_zero():
    scenario = setup()
    scenario.batch(1, 3, [scenario.lookup(0, 5, 0)])
    model = run(scenario)
    batch = model.batches()[0]
    assert model.bag_values(batch, 1) == (0, [0] * 64)
    assert model.bag_values(batch, 2) == (0, [0] * 64)


@pytest.mark.parametrize("table, row, reserved", [
    (2, 1, 0),        # disabled table
    (0, 1000, 0),     # row >= count
    (0, 4, 1),        # reserved bits set
    (1, 16, 0),       # g beyond the device
    (5, 0, 0),        # table never described
])
def test_out_of_range_flags_the_bag(table, row, reserved):
    scenario = setup()
    good = scenario.lookup(0, 3, 1)
    bad = scenario.lookup(table, row, 0, reserved=reserved)
    scenario.batch(1, 2, [scenario.lookup(0, 7, 0), bad, good, scenario.lookup(0, 8, 0)])
    model = run(scenario)
    batch = model.batches()[0]
    assert batch.outcome == "complete"
    assert model.bag_values(batch, 0) == (1, [0] * 64)
    assert model.bag_values(batch, 1) == (0, expected_bag(scenario, [good]))
    # rows of a flagged bag are still fetched and counted
    assert sum(batch.rows()) == 3
    assert model.exact_counters()["OUT_OF_RANGE"] == 1


def test_last_slot_of_device_is_in_range():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(1, 15, 0)])
    batch = run(scenario).batches()[0]
    assert batch.flags == set() and batch.rows() == [0, 0, 0, 1]


def test_duplicates_count_once_per_channel():
    scenario = setup()
    rows = [0, 4, 8, 0, 4, 1, 1, 1, 2, 3]
    scenario.batch(1, 4, [scenario.lookup(0, row, i % 4) for i, row in enumerate(rows)])
    assert run(scenario).batches()[0].rows() == [3, 1, 1, 1]


def test_largest_sums():
    for element, total in [(127, 4096 * 127 * 255 * 255), (-128, 4096 * -128 * 255 * 255)]:
        scenario = setup()
        scenario.write([(0, slot([element] * 64, 255))])
        scenario.batch(1, 1, [scenario.lookup(0, 0, 0, weight=255)] * 4096)
        model = run(scenario)
        assert model.bag_values(model.batches()[0], 0) == (0, [bf16.from_int(total)] * 64)


def test_update_visibility_follows_open():
    scenario = setup()
    old, new, newer = slot([1] * 64, 1), slot([2] * 64, 1), slot([3] * 64, 1)
    scenario.write([(7, old)])
    scenario.write([(7, new)])
    records = [scenario.lookup(0, 7, 0, weight=1)] * 300
    scenario.batch(1, 1, records, between={1: lambda: scenario.write([(7, newer)])})
    scenario.batch(2, 1, records[:1])
    model = run(scenario)
    first, second = model.batches()
    assert model.bag_values(first, 0)[1] == [bf16.from_int(600)] * 64
    assert model.bag_values(second, 0)[1] == [bf16.from_int(3)] * 64


def test_crc_error_on_lookups_drops_batch():
    scenario = setup()
    records = [scenario.lookup(0, i, 0) for i in range(300)]
    scenario.load(scenario.in_range(records))
    scenario.stim.open(1, 1)
    scenario.stim.lookups(records[:256])
    scenario.stim.corrupt_next(28, 0x10)       # table field of the first record
    scenario.stim.lookups(records[256:])
    scenario.stim.close(1, 300)
    scenario.batch(2, 1, records[:5])
    model = run(scenario)
    first, second = model.batches()
    assert (first.outcome, first.reason) == ("drop", link.CRC)
    assert second.outcome == "complete"
    counters = model.exact_counters()
    assert counters["CRC_ERRORS"] == 1 and counters["FRAMES_DISCARDED"] == 1
    assert counters["BATCHES_DROPPED"] == 1 and counters["BATCHES_DONE"] == 1
    assert counters["LOOKUPS_IN"] == 305 and counters["OUT_OF_RANGE"] == 1
    assert model.records.returned == scenario.stim.record_total


def test_header_error_drops_batch_and_needs_retrain():
    scenario = setup()
    scenario.load([0])
    scenario.stim.open(1, 1)
    scenario.stim.corrupt_next(2, 0x01)
    scenario.stim.lookups([scenario.lookup(0, 0, 0)])
    # another frame without a retrain first
    with pytest.raises(ScenarioError, match="retrain"):
        engine.run(scenario.stim.text() + scenario.stim.lines[-1] + "\n")
    scenario.stim.event("retrain")
    scenario.batch(2, 1, [scenario.lookup(0, 0, 0)])
    model = run(scenario)
    first, second = model.batches()
    assert (first.outcome, first.reason) == ("drop", link.HEADER)
    assert second.outcome == "complete"


def test_count_mismatch_drops_batch():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)] * 3, count=4)
    batch = run(scenario).batches()[0]
    assert (batch.outcome, batch.reason) == ("drop", link.COUNT)


def test_bag_beyond_bag_count_drops_batch():
    scenario = setup()
    scenario.batch(1, 4, [scenario.lookup(0, 1, 0), scenario.lookup(0, 1, 4), scenario.lookup(0, 1, 1)])
    model = run(scenario)
    batch = model.batches()[0]
    assert (batch.outcome, batch.reason) == ("drop", link.BAG_RANGE)
    assert "LOOKUPS_IN" not in model.exact_counters()


def test_lost_frame_credits_come_back():
    scenario = setup()
    records = [scenario.lookup(0, 1, 0)] * 10
    scenario.load([1])
    scenario.stim.open(1, 1)
    scenario.stim.corrupt_next(2, 0x01)       # header error: the frame is never seen
    scenario.stim.lookups(records)
    scenario.stim.event("retrain")
    scenario.batch(2, 1, records)
    model = run(scenario)
    assert model.records.returned == scenario.stim.record_total == 2 + 10 + 1
    assert model.updates.returned == scenario.stim.update_total


def test_reset_marks_either_and_later_batches_exact():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.batch(2, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.event("reset", "sdram", 100)
    scenario.stim.wait_idle()
    scenario.batch(3, 1, [scenario.lookup(0, 1, 0)])
    model = run(scenario)
    lines = [line for line in model.expect_lines() if not line.startswith(("bag", "rows", "references"))]
    assert lines[:4] == ["batch 1 1 complete", "batch 2 1 either 9", "flush 9", "batch 3 1 complete"]
    counted = {line.split()[1] for line in lines if line.startswith("counter")}
    assert counted <= set(engine.UPDATE_COUNTERS) | {"UPDATE_SEQ_EXPECTED"}


def reset_with_update_in_flight(rewrite, last=None, domain="board"):
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.load([1], fresh=True)
    scenario.stim.event("reset", domain, 100)
    if domain == "board":
        for table, base, count, enable in [(0, 0, 1000, True), (1, 3670000, 100, True), (2, 5000, 10, False)]:
            scenario.table(table, base, count, enable)
    if rewrite:
        scenario.load([1], fresh=True)
    if last is None:
        scenario.batch(2, 1, [scenario.lookup(0, 1, 0)])
    else:
        scenario.batch(2, 2, [scenario.lookup(*lookup) for lookup in last])
    return scenario


def test_reset_refuses_uncertain_rows():
    with pytest.raises(ScenarioError, match="uncertain"):
        run(reset_with_update_in_flight(rewrite=False))
    assert run(reset_with_update_in_flight(rewrite=True)).batches()[-1].outcome == "complete"


def test_flush_resend_keeps_rows():
    # The ASIC resends every update not confirmed, so a receive reset leaves
    # no row in doubt, but the count of resent updates is open.
    model = run(reset_with_update_in_flight(rewrite=False, domain="rx"))
    assert model.batches()[-1].outcome == "complete"
    assert model.counter_ranges()["UPDATES_IN"] == (2, 3)


def test_uncertain_row_in_flagged_bag_is_harmless():
    scenario = reset_with_update_in_flight(rewrite=False, last=[(0, 1, 0), (2, 0, 0), (0, 2, 1)])
    batch = run(scenario).batches()[-1]
    assert batch.outcome == "complete" and batch.flags == {0}


def test_tx_reset_makes_open_batch_either():
    scenario = setup()
    records = [scenario.lookup(0, row, 0) for row in range(300)]
    scenario.load(scenario.in_range(records))
    scenario.stim.open(1, 1)
    scenario.stim.lookups(records[:256])
    scenario.stim.event("reset", "tx", 32)
    scenario.stim.lookups(records[256:])
    scenario.stim.close(1, 300)
    scenario.stim.wait_idle()
    scenario.batch(2, 1, records[:3])
    first, second = run(scenario).batches()
    assert (first.outcome, first.reason) == ("either", link.TX_RESET)
    assert second.outcome == "complete"


def test_core_reset_needs_descriptors_again():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "core", 16)
    scenario.batch(2, 1, [scenario.lookup(0, 1, 0)])
    with pytest.raises(ScenarioError, match="descriptor"):
        run(scenario)

    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "core", 16)
    scenario.table(0, 0, 1000)
    scenario.batch(2, 1, [scenario.lookup(0, 1, 0)])
    assert run(scenario).batches()[-1].outcome == "complete"


def test_serve_enable_holds_back_no_result():
    scenario = setup()
    records = [scenario.lookup(0, row, row % 2) for row in range(8)]
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.batch(1, 2, records)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.stim.wait_idle()
    model = run(scenario)
    batch = model.batches()[0]
    assert batch.outcome == "complete"
    assert model.bag_values(batch, 1) == (0, expected_bag(scenario, records[1::2]))


@pytest.mark.parametrize("value", [0x01, 0x02, 0x04, 0x08, 0x40, 0x800])
def test_unmodelled_control_bits_are_refused(value):
    scenario = setup()
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | value)
    with pytest.raises(ScenarioError, match="CONTROL"):
        run(scenario)


@pytest.mark.parametrize("lookups, refused", [(510, False), (770, True)])
def test_held_open_limits_the_records_behind_it(lookups, refused):
    scenario = setup()
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.open(1, 1)
    scenario.stim.lookups([scenario.lookup(0, k % 100, 0) for k in range(lookups)])
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.stim.event("reset", "rx", 40)
    scenario.stim.wait_idle()
    if refused:
        with pytest.raises(ScenarioError, match="serve enable holds"):
            run(scenario)
    else:
        run(scenario)


@pytest.mark.parametrize("frames_left, refused", [(2, False), (3, True)])
def test_reset_in_the_stream_only_behind_lookups(frames_left, refused):
    scenario = setup()
    scenario.stim.open(1, 1)
    scenario.stim.lookups([scenario.lookup(0, k % 100, 0) for k in range(700)])
    scenario.stim.event("reset", "rx", 40, frames_left)
    scenario.stim.wait_idle()
    if refused:
        with pytest.raises(ScenarioError, match="LOOKUPS of the open batch"):
            run(scenario)
    else:
        run(scenario)


def test_serve_enable_must_be_set_again():
    scenario = setup()
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    with pytest.raises(ScenarioError, match="serve enable"):
        run(scenario)

    scenario.stim.wait_idle()
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    with pytest.raises(ScenarioError, match="drain point"):
        run(scenario)


def test_retrain_request_drops_open_batch():
    scenario = setup()
    records = [scenario.lookup(0, 1, 0)] * 10
    scenario.load([1])
    scenario.stim.open(1, 1)
    scenario.stim.lookups(records)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | engine.RETRAIN_REQUEST)
    assert scenario.stim.sequence == 0 and scenario.stim.record_total == 0
    scenario.stim.event("retrain")
    scenario.batch(2, 1, records)
    model = run(scenario)
    first, second = model.batches()
    assert (first.outcome, first.reason) == ("drop", link.LINK_LOSS)
    assert second.outcome == "complete"


def test_clear_counters_restarts_every_count():
    scenario = setup()
    scenario.stim.corrupt_next(20, 0x20)
    scenario.stim.nop()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)] * 3)
    with pytest.raises(ScenarioError, match="segmenter"):
        engine.run(scenario.stim.text() + f"reg_write 0x002 0x{engine.SERVE_ENABLE | engine.CLEAR_COUNTERS:08X}\n")
    scenario.stim.wait_idle()
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | engine.CLEAR_COUNTERS)
    scenario.batch(2, 1, [scenario.lookup(0, 1, 0)] * 2)
    counters = run(scenario).exact_counters()
    assert counters["CRC_ERRORS"] == 0 and counters["LOOKUPS_IN"] == 2 and counters["BATCHES_DONE"] == 1


def mean_bag(scenario, records):
    sums = [0] * 64
    for r in records:
        elements, scale = slots.unpack_slot(scenario.loaded[scenario.g(r.table, r.row)])
        for j in range(64):
            sums[j] += elements[j] * scale * r.weight
    return [bf16.mean(s, len(records)) for s in sums]


def modes(model):
    return [b.mean for b in model.batches()]


def test_mean_mode_taken_as_the_batch_opens():
    scenario = setup()
    records = [scenario.lookup(0, row, 0) for row in range(1, 4)]
    scenario.batch(1, 1, records)
    scenario.stim.wait_idle()

    # written while batch 2 is open, and while batch 3 is read out
    scenario.stim.open(2, 1)
    scenario.stim.lookups(records[:2])
    mean_on(scenario)
    scenario.stim.lookups(records[2:])
    scenario.stim.close(2, 3)
    scenario.stim.wait_idle()
    scenario.batch(3, 1, records)
    mean_on(scenario, False)
    scenario.batch(4, 1, records)
    model = run(scenario)
    assert modes(model) == [False, False, True, False]
    batches = model.batches()
    assert model.bag_values(batches[1], 0) == (0, expected_bag(scenario, records))
    assert model.bag_values(batches[2], 0) == (link.STATUS_MEAN, mean_bag(scenario, records))
    assert mean_bag(scenario, records) != expected_bag(scenario, records)


def test_core_reset_clears_mean_mode():
    scenario = setup()
    records = [scenario.lookup(0, row, 0) for row in range(1, 4)]
    mean_on(scenario)
    scenario.batch(1, 1, records)
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "core", 16)
    scenario.table(0, 0, 1000)
    scenario.batch(2, 1, records)
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "core", 16)
    mean_on(scenario)
    scenario.table(0, 0, 1000)
    scenario.batch(3, 1, records)
    scenario.stim.wait_idle()
    scenario.stim.event("lock_loss", "core", 1000, "stop")
    scenario.table(0, 0, 1000)
    scenario.batch(4, 1, records)
    assert modes(run(scenario)) == [True, False, True, False]


def test_mean_mode_change_refused_while_an_open_may_wait():
    # Batch 3 opens behind two batches, and the first may still hold its
    # hash buffer.
    scenario = setup()
    records = [scenario.lookup(0, row, 0) for row in range(1, 4)]
    for batch_id in range(1, 4):
        scenario.batch(batch_id, 1, records)
    mean_on(scenario)
    with pytest.raises(ScenarioError, match="CONTROL\\[5\\] changed while the OPEN of batch 3"):
        run(scenario)

    # an OPEN held back by serve enable behind two batches
    scenario = setup()
    scenario.batch(1, 1, records)
    scenario.batch(2, 1, records)
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.batch(3, 1, records)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | engine.MEAN_MODE)
    with pytest.raises(ScenarioError, match="batch 3"):
        run(scenario)

    # The same write once the batch has drained, or keeping the mode, is taken.
    scenario = setup()
    for batch_id in range(1, 4):
        scenario.batch(batch_id, 1, records)
    mean_on(scenario, False)
    scenario.stim.wait_idle()
    mean_on(scenario)
    scenario.batch(4, 1, records)
    scenario.batch(5, 1, records)
    mean_on(scenario, False)
    scenario.batch(6, 1, records)
    assert modes(run(scenario)) == [False, False, False, True, True, False]


def batch_lines(model):
    return [line for line in model.expect_lines() if line.startswith(("batch", "bag", "flush"))]


def test_mode_marks_every_frame_of_a_mean_batch():
    scenario = setup()
    records = [scenario.lookup(0, 1, 0), scenario.lookup(2, 1, 1)]
    beyond = [scenario.lookup(0, 1, 0), scenario.lookup(0, 2, 3)]
    scenario.batch(1, 2, records)
    scenario.batch(2, 2, beyond)
    scenario.stim.wait_idle()
    mean_on(scenario)
    scenario.batch(3, 2, records)
    scenario.batch(4, 2, beyond)
    # bag lines without their values
    lines = [" ".join(line.split()[:4]) if line.startswith("bag") else line for line in batch_lines(run(scenario))]
    assert lines == ["batch 1 2 complete", "bag 1 0 0", "bag 1 1 1", "batch 2 2 drop 5",
                     "batch 3 2 mean complete", "bag 3 0 4", "bag 3 1 5", "batch 4 2 mean drop 5"]


def test_dropped_batch_held_by_serve_enable_takes_the_mode_it_is_released_in():
    # The segmenter opens a batch that the receiver or the bounds check has
    # dropped like any other, so its BATCH_DROP carries the mode of the
    # write that lets its OPEN through.
    scenario = setup()
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.batch(1, 2, [scenario.lookup(0, 1, 0), scenario.lookup(0, 2, 5)])
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | engine.MEAN_MODE)
    model = run(scenario)
    batch = model.batches()[0]
    assert (batch.outcome, batch.reason, batch.mean) == ("drop", link.BAG_RANGE, True)
    assert batch_lines(model) == ["batch 1 2 mean drop 5"]


def test_mean_mode_change_refused_while_a_dropped_open_may_wait():
    scenario = setup()
    records = [scenario.lookup(0, row, 0) for row in range(1, 4)]
    scenario.batch(1, 1, records)
    scenario.batch(2, 1, records)
    scenario.batch(3, 1, records + [scenario.lookup(0, 1, 1)])
    mean_on(scenario)
    with pytest.raises(ScenarioError, match="CONTROL\\[5\\] changed while the OPEN of batch 3"):
        run(scenario)


def test_frame_with_lookup_4097_is_not_discarded():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)] * 4097 + [scenario.lookup(0, 2, 0)])
    model = run(scenario)
    batch = model.batches()[0]
    assert (batch.outcome, batch.reason) == ("drop", link.COUNT)
    assert model.exact_counters()["FRAMES_DISCARDED"] == 1     # the CLOSE


def test_mean_mode():
    scenario = setup()
    scenario.write([(3, slot([1] * 63 + [-1], 1))])
    mean_on(scenario)
    scenario.batch(1, 1, [scenario.lookup(0, 3, 0, weight=1)] * 3 + [scenario.lookup(0, 3, 0, weight=0)] * 4)
    model = run(scenario)
    assert model.bag_values(model.batches()[0], 0)[1] == [0x3EDB] * 63 + [0xBEDB]


def test_mean_mode_counts_every_lookup_of_a_bag():
    # bag 0 has a row twice and an out-of-range lookup, bag 1 the same rows in range
    scenario = setup()
    scenario.write([(1, slot([3] * 64, 2)), (2, slot([-5] * 64, 1))])
    records = [scenario.lookup(0, 1, 0, weight=1), scenario.lookup(0, 1, 0, weight=1),
               scenario.lookup(0, 2, 0, weight=7), scenario.lookup(2, 1, 0, weight=9),
               scenario.lookup(0, 1, 1, weight=1), scenario.lookup(0, 1, 1, weight=1),
               scenario.lookup(0, 2, 1, weight=7)]
    mean_on(scenario)
    scenario.batch(1, 2, records)
    model = run(scenario)
    batch = model.batches()[0]
    assert batch.counts == [4, 3]
    assert model.bag_values(batch, 0) == (link.STATUS_MEAN | link.STATUS_FLAG, [0] * 64)
    # (3 x 2 + 3 x 2 - 5 x 7) / 3 = -23 / 3 = -7.667, which rounds to -7.65625
    assert model.bag_values(batch, 1) == (link.STATUS_MEAN, [0xC0F5] * 64)
    assert bf16.to_fraction(0xC0F5) == -7.65625


def test_unknown_command_fails():
    with pytest.raises(ScenarioError):
        engine.run("frame_x 1 2\n")
    with pytest.raises(ScenarioError):
        engine.run("frame 0 0 3 00\n")


def overrun_burst(scenario, batch_id, frames=3):
    records = [scenario.lookup(0, row % 20, row % 2) for row in range(256 * frames)]
    scenario.load([scenario.g(0, row) for row in range(20)])
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.record_overrun(1 + frames, 1 + frames)
    scenario.stim.open(batch_id, 2)
    scenario.stim.lookups(records)


def test_record_overrun_drops_the_batch_once_serving_resumes():
    scenario = setup()
    overrun_burst(scenario, 4)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.stim.close(4, 768)
    scenario.batch(5, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    model = run(scenario)
    assert [(b.outcome, b.reason) for b in model.batches()] == [("drop", link.PROTOCOL), ("complete", 0)]
    assert model.log_entries() == [0x03000407, 0x03000400]
    assert model.counter_ranges()["LOOKUPS_IN"] == (512 + 1, 512 + 1 + 255)
    assert model.exact_counters()["FRAMES_DISCARDED"] == 1
    assert "LOOKUPS_IN" not in model.exact_counters()


def crc_overrun(scenario, last, count=301):
    records = [scenario.lookup(0, row % 20, row % 2) for row in range(count)]
    scenario.load([scenario.g(0, row) for row in range(20)])
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.record_overrun(3, 3, last=last)
    scenario.stim.open(4, 2)
    scenario.stim.lookups(records[:256])
    scenario.stim.corrupt_next(8 * 10, 0x01)
    scenario.stim.lookups(records[256:])
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.stim.close(4, count)
    scenario.stim.wait_idle()
    return run(scenario)


def test_last_record_lost_in_a_crc_error_logs_the_crc_entry_first():
    model = crc_overrun(setup(), last=True)
    assert [(b.outcome, b.reason) for b in model.batches()] == [("drop", link.CRC)]
    assert model.log_entries() == [0x01000402, 0x03000407, 0x01000400]
    assert model.exact_counters()["CRC_ERRORS"] == 1
    assert model.exact_counters()["FRAMES_DISCARDED"] == 1


def test_fourth_record_lost_in_a_crc_error_logs_the_crc_entry_alone():
    model = crc_overrun(setup(), last=True, count=256 + 24)
    assert [(b.outcome, b.reason) for b in model.batches()] == [("drop", link.CRC)]
    assert model.log_entries() == [0x01000402, 0x01000400]


def test_record_lost_anywhere_in_a_crc_error_is_not_modelled():
    with pytest.raises(ScenarioError, match="last of the frame"):
        crc_overrun(setup(), last=False)


def test_reset_leaves_a_record_overrun_either_way():
    scenario = setup()
    overrun_burst(scenario, 4)
    scenario.stim.event("reset", "rx", 16)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.stim.wait_idle()
    model = run(scenario)
    batch = model.batches()[0]
    assert (batch.outcome, batch.reason) == ("either", link.RX_RESET)


@pytest.mark.parametrize("frames, index, message", [
    (4, 1, "LOOKUPS frame of an open batch"),      # the NOP
    (4, 5, "overrunning frame"),
])
def test_record_overrun_must_name_a_lookups_frame(frames, index, message):
    scenario = setup()
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.lines.append(f"record_overrun {frames} {index}")
    scenario.stim.nop()
    scenario.stim.open(1, 1)
    scenario.stim.lookups([scenario.lookup(0, 1, 0)])
    with pytest.raises(ScenarioError, match=message):
        run(scenario)


def test_record_overrun_needs_the_open_held_back():
    scenario = setup()
    scenario.stim.record_overrun(2, 2)
    scenario.stim.open(1, 1)
    scenario.stim.lookups([scenario.lookup(0, 1, 0)])
    with pytest.raises(ScenarioError, match="serve enable"):
        run(scenario)


def test_retrain_logs_link_loss_then_drop():
    scenario = setup()
    records = [scenario.lookup(0, 1, 0)] * 10
    scenario.load([1, 2, 3, 6])
    scenario.stim.open(7, 1)
    scenario.stim.lookups(records)
    scenario.stim.event("retrain")
    scenario.stim.corrupt_next(20, 0x20)
    scenario.stim.nop()
    scenario.batch(8, 1, records)
    scenario.stim.reg_expect(engine.ERRLOG_DATA, 0)
    model = run(scenario)
    # the first entry was read, the drop entry of batch 7 and the NOP's CRC entry remain
    assert model.log_entries() == [0x06000700, 0x01000005]
    assert model.link_counts() == (1, [0, 1, 2, 1])


def lost_open_then(scenario, between):
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.record_overrun(1, 1)
    scenario.stim.open(9, 2)
    between(scenario.stim)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.batch(10, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    return run(scenario)


def test_train_next_behind_a_lost_open_logs_the_loss_first():
    model = lost_open_then(setup(), lambda stim: stim.train_next())
    assert model.log_entries() == [0x06000902, 0x03000907]
    assert model.link_counts()[0] == 1


@pytest.mark.parametrize("between", [
    lambda stim: (stim.gap(1), stim.train_next()),
    lambda stim: stim.event("retrain"),
])
def test_later_training_behind_a_lost_open_logs_the_overrun_first(between):
    model = lost_open_then(setup(), between)
    assert model.log_entries() == [0x03000907, 0x06000002]


def test_log_after_reset_is_not_modelled():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.event("reset", "rx", 16)
    scenario.stim.wait_idle()
    model = run(scenario)
    with pytest.raises(ScenarioError, match="rx reset"):
        model.log_entries()
    with pytest.raises(ScenarioError, match="rx reset"):
        model.link_counts()


def test_idle_receive_reset_keeps_the_log():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "rx", 16)
    scenario.stim.wait_idle()
    model = run(scenario)
    assert model.log_entries() == [] and model.link_went_down
    assert model.link_counts() == (0, [0, 1, 0, 0])


def test_idle_core_reset_logs_the_link_loss_of_its_flush():
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "core", 16)
    scenario.stim.wait_idle()
    model = run(scenario)
    assert model.log_entries() == [link.LINK_LOSS << 24 | engine.LOSS_FLUSH_HOLD]
    assert not model.link_went_down
    assert model.link_counts()[0] == 0

    # a retrain request in the same write finds the link still up, and the
    # flush then finds it down
    scenario = setup()
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "core_retrain", 16)
    scenario.stim.wait_idle()
    assert run(scenario).log_entries() == []


# numbered update frames

def lost_update(scenario):
    scenario.load([1, 2, 3])
    scenario.stim.wait_idle()
    scenario.stim.corrupt_next(42, 0x08)
    scenario.write([(4, scenario.random_slot())])


def test_update_number_in_header():
    words = link.build_rx_frame(link.UPDATE, [0] * 10, 3, 0, 1, number=200)
    frame = link.parse_rx_frame(words)
    assert frame.header_ok and frame.crc_ok and (frame.number, frame.length) == (200, 10)
    nop = link.parse_rx_frame(link.build_rx_frame(link.NOP, [], 0, 0, 0, number=1))
    assert not nop.header_ok


def test_open_behind_lost_update_is_aborted():
    scenario = setup()
    lost_update(scenario)
    scenario.batch(1, 1, [scenario.lookup(0, 4, 0)])
    scenario.stim.wait_idle()
    scenario.batch(2, 1, [scenario.lookup(0, 4, 0)])
    model = run(scenario)
    first, second = model.batches()
    assert (first.outcome, first.reason) == ("drop", link.PROTOCOL)
    assert second.outcome == "complete"
    assert model.exact_counters()["UPDATE_FRAMES_OUT_OF_ORDER"] == 0


def test_second_open_behind_lost_update_is_refused():
    scenario = setup()
    lost_update(scenario)
    scenario.batch(1, 1, [scenario.lookup(0, 4, 0)])
    scenario.batch(2, 1, [scenario.lookup(0, 4, 0)])
    with pytest.raises(ScenarioError, match="lost UPDATE frame"):
        run(scenario)


def test_frames_behind_a_loss_give_a_range():
    scenario = setup()
    lost_update(scenario)
    scenario.write([(5, scenario.random_slot())])
    scenario.write([(6, scenario.random_slot())])
    scenario.stim.wait_idle()
    model = run(scenario)
    assert model.counter_ranges()["UPDATE_FRAMES_OUT_OF_ORDER"] == (1, 2)
    assert model.exact_counters()["UPDATES_IN"] == 6
    assert model.sequence_register() == (4, 4)


def test_sdram_reset_bounds_the_lost_updates():
    scenario = setup()
    scenario.load([1, 2, 3])
    scenario.stim.wait_idle()
    scenario.load(list(range(10, 50)), fresh=True)
    scenario.stim.event("reset", "sdram", 64)
    model = run(scenario)
    assert model.counter_ranges()["UPDATES_LOST"] == (0, 40)
    assert model.sequence_register() is None


# loss of a PLL lock

def cut_scenario(mask=0b0101, rows=(0, 2, 4, 6), hold=20_000):
    """A sealed batch, then one closed batch in its fetch when the lock drops."""
    scenario = setup()
    scenario.load(range(8))
    scenario.batch(1, 1, [scenario.lookup(0, row, 0) for row in range(8)])
    scenario.stim.wait_idle()
    if rows:
        scenario.batch(2, 2, [scenario.lookup(0, row, row % 2) for row in rows])
    scenario.stim.event("lock_loss", "sdram", hold, "stop", mask)
    scenario.stim.wait_idle()
    return scenario


def test_sdram_cut_drops_the_batch_in_fetch_and_flags_the_channels():
    scenario = cut_scenario()
    model = run(scenario)
    lines = [line for line in model.expect_lines() if line.startswith(("batch", "flush"))]
    assert lines == ["batch 1 1 complete", "batch 2 2 drop 9", "flush 9"]
    assert model.suspect == 0x5F
    assert model.log_groups() == [[0x09000200, 0x06000004], [0x0B00005F]]
    assert model.link_counts() == (1, [0, 0, 0, 0])
    assert model.last_batch_rows() == [2, 2, 2, 2]
    exact = model.exact_counters()
    assert exact["BATCHES_DONE"] == 1 and exact["BATCHES_DROPPED"] == 1
    assert not set(engine.ROW_COUNTERS) & set(exact)


def test_sdram_cut_leaves_the_closed_channels_exact():
    scenario = cut_scenario()
    scenario.batch(3, 1, [scenario.lookup(0, row, 0) for row in (1, 3, 5, 7)])
    assert run(scenario).batches()[-1].outcome == "complete"
    with pytest.raises(ScenarioError, match="uncertain"):
        scenario.batch(4, 1, [scenario.lookup(0, 2, 0)])
        run(scenario)


def test_long_sdram_cut_loses_every_channel():
    scenario = cut_scenario(hold=7_000_000)
    scenario.batch(3, 1, [scenario.lookup(0, 1, 0)])
    with pytest.raises(ScenarioError, match="uncertain"):
        run(scenario)


def test_reload_and_clear_after_a_cut():
    scenario = cut_scenario()
    scenario.load(range(8), fresh=True)
    scenario.stim.wait_idle()
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | engine.CLEAR_SUSPECT)
    scenario.batch(3, 1, [scenario.lookup(0, row, 0) for row in range(8)])
    model = run(scenario)
    assert model.suspect == 0 and model.batches()[-1].outcome == "complete"


@pytest.mark.parametrize("mask, rows, message", [
    (0b0001, (0, 2, 4, 6), "read bursts"),      # channel 2 reads too
    (0, (0, 2), "read bursts on 0000"),
    (0b0101, (), "no batch in flight"),
])
def test_sdram_cut_must_match_the_batch_in_fetch(mask, rows, message):
    scenario = setup()
    scenario.load(range(8))
    scenario.batch(1, 1, [scenario.lookup(0, row, 0) for row in range(8)])
    scenario.stim.wait_idle()
    if rows:
        scenario.batch(2, 2, [scenario.lookup(0, row, row % 2) for row in rows])
    scenario.stim.event("lock_loss", "sdram", 20_000, "stop", mask)
    with pytest.raises(ScenarioError, match=message):
        run(scenario)


def test_sdram_cut_refuses_updates_in_flight_and_an_uninitialised_sdram():
    scenario = setup()
    scenario.stim.event("lock_loss", "sdram", 20_000, "stop", 0)
    with pytest.raises(ScenarioError, match="initialised"):
        run(scenario)
    scenario = setup()
    scenario.load(range(4))
    scenario.batch(1, 1, [scenario.lookup(0, row, 0) for row in range(4)])
    scenario.stim.wait_idle()
    scenario.load([1], fresh=True)
    scenario.stim.event("lock_loss", "sdram", 20_000, "slow", 0)
    with pytest.raises(ScenarioError, match="updates"):
        run(scenario)


def test_core_lock_loss_keeps_the_cut_flags_and_clears_the_rest():
    scenario = cut_scenario(mask=0, rows=())
    scenario.load(range(8), fresh=True)
    scenario.batch(3, 4, [scenario.lookup(0, row, row % 4) for row in range(8)])
    scenario.stim.event("lock_loss", "core", 20_000, "stop")
    scenario.stim.wait_idle()
    model = run(scenario)
    lines = [line for line in model.expect_lines() if line.startswith(("batch", "flush"))]
    assert lines[-2:] == ["batch 3 4 either 8", "flush 8"]
    assert model.suspect == 0x0F
    assert model.log_groups() == [[0x0B00000F, 0x06000004]]
    assert model.link_counts() == (0, [2, 2, 2, 2])
    assert model.last_batch_rows() == [0, 0, 0, 0]
    assert all(value == 0 for name, value in model.exact_counters().items() if name in engine.COUNTERS)
    assert model.descriptors[0] is None


def test_core_lock_loss_refuses_an_open_batch():
    scenario = setup()
    scenario.stim.open(1, 1)
    scenario.stim.event("lock_loss", "core", 20_000, "stop")
    with pytest.raises(ScenarioError, match="batch open"):
        run(scenario)


def test_update_beyond_the_device_is_logged_and_not_written():
    scenario = setup()
    scenario.load(range(4))
    scenario.write([(1, slot(range(64), 1)), (slots.GLOBAL_SLOTS + 5, slot(range(64), 2)), (2, slot(range(64), 3))])
    scenario.batch(1, 1, [scenario.lookup(0, row, 0) for row in (1, 2)])
    model = run(scenario)
    assert model.log_entries() == [0x03000005]
    assert model.exact_counters()["UPDATES_IN"] == 6
    assert model.link_counts()[1] == [1, 2, 2, 1]
    assert model.batches()[0].outcome == "complete"


def test_held_transmit_reset_and_retrain_request():
    scenario = setup()
    scenario.load(range(4))
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset_hold", "tx")
    scenario.stim.event("retrain_request")
    scenario.stim.event("retrain")
    scenario.stim.event("reset_release", "tx")
    scenario.batch(2, 1, [scenario.lookup(0, 2, 0)])
    model = run(scenario)
    assert [b.outcome for b in model.batches()] == ["complete", "complete"]
    assert model.retrains == 1
    scenario.stim.event("reset_hold", "tx")
    with pytest.raises(ScenarioError, match="still held"):
        run(scenario)


def test_transmit_reset_behind_a_flush_may_report_the_batch_again():
    scenario = setup()
    scenario.load(range(8))
    scenario.batch(1, 2, [scenario.lookup(0, row, row % 2) for row in range(8)])
    scenario.stim.event("reset", "sdram", 64)
    scenario.stim.event("reset", "tx", 64)
    scenario.stim.wait_idle()
    scenario.stim.event("reset", "tx", 64)
    model = run(scenario)
    lines = [line for line in model.expect_lines() if line.startswith(("batch", "flush"))]
    assert lines == ["batch 1 2 either 9 10", "flush 9"]


def test_receiver_entries_of_protocol_and_count_drops():
    scenario = setup()
    scenario.load(range(4))
    scenario.stim.open(1, 1)
    scenario.stim.open(2, 1)
    scenario.stim.close(2, 1)
    scenario.stim.open(3, 1)
    scenario.stim.close(4, 0)
    scenario.batch(5, 1, [scenario.lookup(0, 1, 0)])
    model = run(scenario)
    assert model.log_entries() == [0x03000101, 0x03000100, 0x04000200, 0x04000200, 0x03000303, 0x03000300]


def test_open_lost_at_the_record_queue():
    scenario = setup()
    scenario.load(range(4))
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.record_overrun(4, 3)
    scenario.stim.open(1, 1)
    scenario.stim.close(1, 0)
    scenario.stim.open(2, 1)
    scenario.stim.lookups([scenario.lookup(0, 1, 0)])
    scenario.stim.close(2, 1)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    model = run(scenario)
    assert [b.batch_id for b in model.batches()] == [1]
    assert model.log_entries() == [0x03000207]
    assert model.exact_counters()["FRAMES_DISCARDED"] == 2


def test_core_and_sdram_reset_in_one_write():
    scenario = setup()
    scenario.load(range(8))
    scenario.batch(1, 2, [scenario.lookup(0, row, row % 2) for row in range(8)])
    scenario.stim.event("reset", "core_sdram", 16)
    model = run(scenario)
    lines = [line for line in model.expect_lines() if line.startswith(("batch", "flush"))]
    assert lines == ["batch 1 2 either 8 9", "flush 8", "flush_optional 9"]
    assert model.updates_written == [0, 0, 0, 0]
    assert model.counter_ranges()["UPDATES_LOST"] == (0, 128)


def test_board_reset_takes_over_a_held_sdram_reset():
    scenario = setup()
    scenario.load(range(4))
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset_hold", "sdram")
    scenario.stim.event("reset", "board", 16)
    model = run(scenario)
    assert [line for line in model.expect_lines() if line.startswith("flush")] == ["flush 8", "flush_optional 9"]
    assert not model.sdram_held
    scenario = setup()
    scenario.stim.event("reset_hold", "sdram")
    scenario.stim.event("reset", "rx", 16)
    with pytest.raises(ScenarioError, match="held"):
        run(scenario)


@pytest.mark.parametrize("domain", ["rx_with_retrain", "rx_retrain", "core_retrain"])
def test_retrain_request_with_a_reset_leaves_no_entry(domain):
    scenario = setup()
    scenario.load(range(4))
    scenario.batch(1, 1, [scenario.lookup(0, 1, 0)])
    scenario.stim.wait_idle()
    scenario.stim.event("reset", domain, 16)
    model = run(scenario)
    assert model.log_entries() == [] and model.retrains == 0


def test_open_held_by_serve_enable_takes_the_mode_it_is_released_in():
    scenario = setup()
    records = [scenario.lookup(0, row, 0) for row in range(1, 4)]
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.batch(1, 1, records)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE | engine.MEAN_MODE)
    scenario.stim.wait_idle()
    scenario.stim.reg_write(engine.CONTROL, engine.MEAN_MODE)
    scenario.batch(2, 1, records)
    scenario.stim.reg_write(engine.CONTROL, 0)
    scenario.stim.reg_write(engine.CONTROL, engine.SERVE_ENABLE)
    scenario.batch(3, 1, records)
    mean_on(scenario)
    assert modes(run(scenario)) == [True, False, False]
