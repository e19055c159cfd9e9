from fractions import Fraction
from pathlib import Path

import pytest

from model import bf16, gen_cases, link

CASES_FOLDER = Path(gen_cases.SHORT_FOLDER)
SHORT = [name for name, (tag, _) in gen_cases.CASES.items() if tag == "short"]


@pytest.fixture(scope="module")
def built():
    return {name: gen_cases.build(name) for name in SHORT}


def batches(built, name):
    return built[name][3].batches()


def test_committed_cases_are_current(built):
    index = CASES_FOLDER / "index.txt"
    assert index.exists(), "tests/cases is empty, run python3 -m model.gen_cases"
    listed = [line.split() for line in index.read_text().splitlines() if not line.startswith("#")]
    assert listed == [[name, "short"] for name in SHORT]
    for name in SHORT:
        _, stim, expect, _ = built[name]
        assert (CASES_FOLDER / f"{name}.stim").read_text() == stim, name
        assert (CASES_FOLDER / f"{name}.expect").read_text() == expect, name


def test_generator_is_deterministic(built):
    for name in ("zipf_dup4", "crc_error_credit"):
        assert gen_cases.build(name)[:3] == built[name][:3]


@pytest.mark.parametrize("ratio", [1, 2, 4, 16])
def test_zipf_duplicate_ratio(built, ratio):
    for batch in batches(built, f"zipf_dup{ratio}"):
        assert batch.received == 256 and 256 // sum(batch.rows()) == ratio
        assert 256 % sum(batch.rows()) == 0


def test_shapes(built):
    assert all(sum(b.rows()) == b.received for b in batches(built, "all_distinct"))
    assert all(sum(b.rows()) == 1 and b.received == 4096 for b in batches(built, "one_row"))
    for batch in batches(built, "one_bag"):
        assert sum(1 for count in batch.counts if count) == 1


def test_out_of_range_sits_in_late_bags(built):
    found = [sorted(b.flags) for b in batches(built, "oor_late_bags")]
    assert len(found) == 3
    assert all(flags and min(flags) >= 199 for flags in found)


def lookups_in(stim):
    records = []
    for line in stim.splitlines():
        tokens = line.split()
        if tokens and tokens[0] == "frame":
            frame = link.parse_rx_frame([int(w, 16) for w in tokens[4:]])
            if frame.kind == link.LOOKUPS:
                records += link.parse_lookups(frame.payload)
    return records


def test_same_bag_patterns(built):
    records = lookups_in(built["same_bag_1_2"][1])
    pairs = [(r.table, r.row, r.bag) for r in records]
    one_apart = sum(a == b for a, b in zip(pairs, pairs[1:]))
    two_apart = sum(a == c and a != b for a, b, c in zip(pairs, pairs[1:], pairs[2:]))
    assert one_apart >= 20 and two_apart >= 20


def test_tiny_batches_turn_the_credit_over(built):
    tag, stim, expect, model = built["tiny_batches_credit"]
    assert model.records.returned > link.RECORD_CAPACITY
    assert any(b.received == 0 for b in model.batches())


@pytest.mark.parametrize("name, reason, flush", [
    ("drop_after_close_sdram_reset", link.SDRAM_RESET, True),
    ("sdram_reset_open_batch", link.SDRAM_RESET, True),
    ("tx_reset_mid_batch", link.TX_RESET, False),
    ("rx_reset_mid_traffic", link.RX_RESET, True),
    ("rx_reset_mid_lookups", link.RX_RESET, True),
    ("core_reset_mid_traffic", link.CORE_RESET, True),
    ("sdram_reset_open_in_flight", link.SDRAM_RESET, True),
    ("sdram_reset_two_batches", link.SDRAM_RESET, True),
])
def test_resets_leave_exact_batches_after_the_drain(built, name, reason, flush):
    lines = [line for line in built[name][2].splitlines() if line.startswith(("batch", "flush"))]
    either = [line for line in lines if line.endswith(f"either {reason}")]
    assert either
    assert (f"flush {reason}" in lines) == flush
    tail = lines[lines.index(either[-1]) + 1:]
    assert [line for line in tail if line.startswith("batch")]
    assert all(line.endswith("complete") for line in tail if line.startswith("batch"))


def test_error_cases_drop_what_they_should(built):
    reasons = [b.reason for b in batches(built, "crc_error_credit") if b.outcome == "drop"]
    # batch 4 opens behind a lost UPDATE frame, so its number is not E
    assert reasons == [link.CRC, link.CRC, link.PROTOCOL, link.CRC, link.HEADER]
    reasons = [(b.outcome, b.reason) for b in batches(built, "bag_out_of_range")]
    assert reasons == [("drop", link.BAG_RANGE), ("complete", 0), ("drop", link.BAG_RANGE), ("complete", 0)]
    assert max(b.bags for b in batches(built, "bag_out_of_range")) == 256
    reasons = [(b.outcome, b.reason) for b in batches(built, "link_loss_retrain")]
    assert reasons.count(("drop", link.LINK_LOSS)) == 2


def test_cases_stay_small(built):
    # The walk and reset cases need 4096-lookup batches and 256-bag readouts,
    # the numbered-update cases add their frames, the two resume cases at the
    # worst points add four 256-bag batches each, and the cases of the reset
    # and error-log rules add their frames, which put the short cases near
    # 10.6 MB. The mean-mode cases add 2.3 MB, most of it in the 256-bag
    # readouts of their expect files. The cases of the staging, credit word,
    # reset pulse and QSPI reset rules bring them to 13.8 MB.
    total = sum(len(stim) + len(expect) for _, stim, expect, _ in built.values())
    assert total < 14_500_000


def test_protocol_model_cases(built):
    outcomes = {b.batch_id: (b.outcome, b.reason) for b in batches(built, "credit_retrain_fifo_full")}
    assert outcomes.pop(5) == ("drop", link.LINK_LOSS)
    assert set(outcomes.values()) == {("complete", 0)}
    assert batches(built, "credit_retrain_fifo_full")[5].received == 500

    # a lost OPEN leaves no batch behind
    assert [b.batch_id for b in batches(built, "lost_open_close")] == [1, 3, 5]
    assert "counter FRAMES_DISCARDED 6" in built["lost_open_close"][2].splitlines()

    reasons = [(b.batch_id, b.outcome, b.reason) for b in batches(built, "update_crc_error")]
    assert reasons == [(1, "complete", 0), (2, "complete", 0), (3, "drop", link.CRC), (4, "complete", 0)]

    lines = [line for line in built["sdram_reset_during_update"][2].splitlines() if line.startswith(("batch", "flush"))]
    assert lines == ["batch 0 4 complete", f"flush {link.SDRAM_RESET}", "batch 1 8 complete", "batch 2 4 complete"]
    assert all(b.outcome == "complete" for b in batches(built, "update_header_error_idle"))


def test_full_cases_keep_the_row_counters(monkeypatch):
    def reset_in_flight(scenario):
        pool = gen_cases.row_pool(scenario, 64)
        scenario.batch(0, 4, gen_cases.zipf_batch(scenario, 64, 4, pool, 4))
        scenario.stim.event("reset", "sdram", 64)
        scenario.stim.wait_idle()

    monkeypatch.setitem(gen_cases.CASES, "reset_in_flight", ("full", reset_in_flight))
    with pytest.raises(gen_cases.engine.ScenarioError, match="ROWS_READ"):
        gen_cases.build("reset_in_flight")


@pytest.mark.parametrize("name, ratio, used_bags", [("one_bag_full", 4, 1), ("zipf_dup16_full", 16, 256)])
def test_full_shapes(name, ratio, used_bags):
    tag, _, expect, model = gen_cases.build(name)
    assert tag == "full" and "rate_mlps 72" in expect.splitlines()
    for batch in model.batches():
        assert batch.outcome == "complete" and batch.received == 4096
        assert sum(batch.rows()) * ratio == 4096
        assert sum(1 for count in batch.counts if count) == used_bags
    assert {b.bags for b in model.batches()} == ({1, 256} if used_bags == 1 else {256})


@pytest.mark.parametrize("name, lookups", [("batch160", 160), ("batch192", 192), ("batch208", 208)])
def test_small_batches_carry_rated_updates(name, lookups):
    tag, _, expect, model = gen_cases.build(name)
    lines = expect.splitlines()
    assert tag == "full" and "rate_mlps 72" in lines
    done = model.batches()
    assert all(b.outcome == "complete" and b.received == lookups and b.bags == lookups // 16 for b in done)
    assert all(sum(b.rows()) * 4 == lookups for b in done)
    # one update per 72 lookups on top of the 2048-row table load
    assert f"counter UPDATES_IN {2048 + len(done) * lookups // 72}" in lines


def test_walk_cases(built):
    small = [b for b in batches(built, "one_ref_lists_back_to_back") if b.received == 256]
    assert len(small) == 10 and all(b.rows() == [43, 43, 43, 43] for b in small)

    records = lookups_in(built["same_bag_across_switch"][1])
    last_batch = records[-len(records) // 6:]
    firsts, lasts = {}, {}
    for record in last_batch:
        firsts.setdefault(record.row, record.bag)
        lasts[record.row] = record.bag
    assert set(firsts.values()) == {0} and set(lasts.values()) == {0}

    stim = built["drop_at_scatter_end_sweep"][1]
    lefts = [int(line.split()[-1]) for line in stim.splitlines() if line.startswith("event reset_walk_end")]
    assert lefts == list(range(6, -11, -1))
    outcomes = [(b.outcome, b.reason) for b in batches(built, "drop_at_scatter_end_sweep")]
    assert outcomes.count(("either", link.RX_RESET)) == 18


def test_lock_loss_cases(built):
    outcomes = [(b.outcome, b.reason) for b in batches(built, "sdram_lock_loss_open_pages")]
    assert outcomes == [("complete", 0), ("drop", link.SDRAM_RESET), ("complete", 0), ("complete", 0)]
    stim = built["sdram_lock_loss_open_pages"][1]
    assert "reg_expect 0x008 0x0000005F" in stim and "reg_expect 0x031 0x0B00005F" in stim
    outcomes = {b.batch_id: (b.outcome, b.reason) for b in batches(built, "core_lock_loss_survivors")}
    assert outcomes[3] == ("either", link.CORE_RESET)
    stim = built["core_lock_loss_survivors"][1]
    assert "event lock_loss sdram 20000 slow 0" in stim and "reg_expect_set 0x031 0x0B00000F 0x06000004" in stim


def halfway(total, count):
    """True when total / count lies exactly halfway between two bf16 values."""
    if total == 0:
        return False
    value = Fraction(abs(total), count)
    msb = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** msb > value:
        msb -= 1
    scaled = value * Fraction(2) ** (7 - msb)
    return scaled - scaled.numerator // scaled.denominator == Fraction(1, 2)


def test_mean_bags_against_the_rational_mean(built):
    """Every averaged bag of the tie cases against the rational rounding, with
    ties at every designed count and their neighbours wherever a bag has more
    than one lookup."""
    tie_counts, beside_counts = set(), set()
    for name in ("mean_ties_small", "mean_large_counts"):
        model = built[name][3]
        for batch in model.batches():
            for bag in range(batch.bags):
                status, values = model.bag_values(batch, bag)
                count, sums = batch.counts[bag], batch.sums[bag]
                if not batch.mean or status & link.STATUS_FLAG or count == 0:
                    continue
                assert values == [bf16.from_fraction(Fraction(s, count)) if s else 0 for s in sums]
                ties = [s for s in sums if halfway(s, count)]
                beside = [s for s in sums if halfway(s - 1, count) or halfway(s + 1, count)]
                if len(ties) >= 8:
                    tie_counts.add(count)
                if len(beside) >= 16:
                    beside_counts.add(count)
    assert tie_counts >= {1, 2, 3, 7, 16, 48, 4095, 4096}
    assert beside_counts >= {2, 3, 7, 16, 48, 4095, 4096}

    largest = [max(abs(s) for s in b.sums[0]) for b in built["mean_large_counts"][3].batches()]
    assert 4096 * 128 * 255 * 255 in largest
    assert min(largest) > 2 ** 34


def test_mean_special_bags(built):
    model = built["mean_ties_small"][3]
    mean, summed = [b for b in model.batches() if b.bags == 10]
    assert mean.mean and not summed.mean
    assert mean.counts[6] == 0 and model.bag_values(mean, 6) == (link.STATUS_MEAN, [0] * 64)
    assert mean.counts[7] == 5 and model.bag_values(mean, 7) == (link.STATUS_MEAN | link.STATUS_FLAG, [0] * 64)
    assert mean.counts[8] == 3 and model.bag_values(mean, 8) == (link.STATUS_MEAN, [0] * 64)
    assert model.bag_values(mean, 1) != model.bag_values(summed, 1)


@pytest.mark.parametrize("name, modes", [
    ("mean_mode_change_open", [False, False, True, True, False, True, False]),
    ("mean_mode_change_readout", [False, True, True, False, False, False, True]),
    ("mean_core_reset", [False, True, True, False]),
    ("register_access", [False, False, True, False, False, False, False, False]),
    ("mode_per_batch", [False, True, True, False, True, True, False, True, False]),
])
def test_mean_mode_follows_the_batch_open(built, name, modes):
    assert [b.mean for b in batches(built, name)] == modes


def test_mode_per_batch_shows_in_values_and_drops(built):
    model = built["mode_per_batch"][3]
    dropped = [b.mean for b in model.batches() if b.outcome == "drop"]
    assert sorted(dropped) == [False, True]
    for batch in model.batches():
        if batch.outcome != "complete":
            continue
        for bag in range(batch.bags):
            summed = [bf16.from_int(s) for s in batch.sums[bag]]
            averaged = [bf16.mean(s, batch.counts[bag]) for s in batch.sums[bag]]
            assert bag not in batch.flags and summed != averaged


def test_expect_files_mark_the_mode_of_every_batch(built):
    """Each batch line and bag status of the short cases against the mode
    the model opened the batch in, so a case that loses the mark fails."""
    seen = set()
    for name in SHORT:
        model = built[name][3]
        modes = iter(b.mean for b in model.batches())
        for line in built[name][2].splitlines():
            tokens = line.split()
            if tokens[:1] == ["batch"]:
                mean = next(modes)
                assert (tokens[3] == "mean") == mean, (name, line)
                seen.add(mean)
            elif tokens[:1] == ["bag"]:
                assert bool(int(tokens[3]) & link.STATUS_MEAN) == mean, (name, line[:40])
                assert int(tokens[3]) & ~(link.STATUS_MEAN | link.STATUS_FLAG) == 0, (name, line[:40])
    assert seen == {False, True}


def test_mean_one_lookup_bags(built):
    full = [b for b in batches(built, "mean_one_lookup_bags") if b.received == 256]
    assert len(full) == 3 and all(b.mean and b.counts == [1] * 256 for b in full)


def test_reset_in_write_run_is_one_board_reset(built):
    _, stim, expect, _ = built["reset_in_qspi_write"]
    writes = [line for line in stim.splitlines() if line.startswith("event reset_in_write")]
    assert len(writes) == 36
    lines = expect.splitlines()
    assert lines.count("flush 8") == 1 and lines.count("flush_optional 9") == 1


def test_reset_pulse_flush_and_either():
    for name in ("reset_pulse_1ns_sdram", "reset_pulse_3ns_sdram"):
        _, stim, expect, _ = gen_cases.build(name)
        assert "event reset_pulse" in stim
        assert "flush 8\nflush_optional 9\n" in expect
