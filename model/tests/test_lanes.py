import re
from pathlib import Path

import pytest

from model import engine, lanes

ASIC_MODEL = Path(__file__).resolve().parents[2] / "tb" / "models" / "asic_link.sv"
DELAY_MODEL = Path(__file__).resolve().parents[2] / "tb" / "prims" / "DELAYF.v"


def localparam(text, name):
    match = re.search(rf"localparam\s+(?:integer|int)\s+{name}\s*=\s*([^;]+);", text)
    if match:
        return [int(v) for v in re.findall(r"-?\d+", match.group(1))]
    # a packed vector of 16-bit fields, element 0 in the low bits
    match = re.search(rf"localparam\s+logic\s*\[[^]]*\]\s*{name}\s*=\s*\{{([^;]+)\}};", text)
    assert match, f"no localparam {name}"
    return [int(v) for v in re.findall(r"16'd(\d+)", match.group(1))][::-1]


def test_defaults_match_the_asic_model():
    text = ASIC_MODEL.read_text()
    assert localparam(text, "CLOCK_INSERTION_PS") == [lanes.CLOCK_INSERTION_PS]
    assert localparam(text, "LANE_JITTER_PS") == [lanes.LANE_JITTER_PS]
    assert localparam(text, "LANE_LAG_PS")[-8:] == list(lanes.LANE_LAG_PS)


def test_tap_step_matches_the_delay_model():
    text = DELAY_MODEL.read_text()
    assert localparam(text, "TAP_PS") == [lanes.TAP_PS]
    assert localparam(text, "TAPS") == [lanes.TAPS]


def test_default_lanes_need_their_own_taps():
    receiver = lanes.Receiver()
    assert lanes.common_taps(receiver.lanes, receiver.insertion) == []
    assert receiver.training()
    assert [e.width for e in receiver.eyes] == [41] * 8
    assert not any(e.incomplete for e in receiver.eyes)


def test_closed_run_beats_a_wider_open_one():
    verdicts = [True] * 10 + [False] + [True] * 4 + [False] + [True] * 3
    assert lanes.sweep(verdicts) == (11, 4, True)


def test_first_of_equal_closed_runs_stays():
    verdicts = [False, True, True, False, True, True, False]
    assert lanes.sweep(verdicts) == (1, 2, True)


def test_no_closed_run_takes_the_widest_open_one():
    assert lanes.sweep([True] * 5 + [False] + [True] * 7) == (6, 7, False)
    assert lanes.sweep([False] * 4) == (0, 0, False)


def test_narrow_window_stays_on_the_line():
    assert lanes.window_start(10) == 0
    assert lanes.window_start(60) == 36
    assert lanes.window_start(120) == lanes.NARROW_LAST


def test_retrain_runs_the_narrow_search_and_follows_drift():
    receiver = lanes.Receiver()
    receiver.training()
    before = [e.centre for e in receiver.eyes]
    receiver.lanes[2] = lanes.Lane(lanes.LANE_LAG_PS[2] + 75, lanes.LANE_JITTER_PS)
    assert receiver.training()
    assert receiver.searches == ["full", "narrow"]
    assert receiver.eyes[2].centre == before[2] - 3


def test_narrow_eye_fails_after_a_second_search():
    receiver = lanes.Receiver()
    receiver.training()
    receiver.lanes[3] = lanes.Lane(lanes.LANE_LAG_PS[3], 670)
    assert not receiver.training()
    assert receiver.searches == ["full", "narrow", "full"]
    assert receiver.eyes[3].width == 13
    assert not receiver.centres_valid


def test_sample_too_close_to_an_edge_is_refused():
    with pytest.raises(lanes.LaneError):
        [lanes.passes(lanes.Lane(60, 320), 1400, t) for t in range(lanes.TAPS)]


def test_static_count_outside_an_eye_is_refused():
    receiver = lanes.Receiver(train=lanes.RX_TRAIN_RESET & ~1, delay=0)
    with pytest.raises(lanes.LaneError):
        receiver.training()


def test_engine_logs_a_narrow_eye_and_waits_for_a_retrain_request():
    stim = "\n".join([
        "event rx_lane 3 692 670",
        "reg_write 0x004 0x0000000F",
    ])
    model = engine.run(stim)
    assert model.eye_failed
    assert model.log_entries() == [engine.link.LINK_LOSS << 24 | engine.LOSS_EYE]
    assert model.retrains == 1


def test_static_tap_takes_the_middle_of_one_run():
    close = [lanes.Lane(lag, 320) for lag in (300, 325, 350, 308, 342, 292, 332, 320)]
    common = lanes.common_taps(close, 1400)
    assert common[len(common) // 2] == 62
    tap = lanes.static_tap(close, 1400)
    assert tap == 43
    for lane in close:
        phase = lanes.sample_phase(lane, 1400, tap)
        assert min(phase - lane.jitter, lanes.UI_PS - lane.jitter - phase) > 400


def test_static_tap_refuses_lanes_too_far_apart():
    with pytest.raises(lanes.LaneError):
        lanes.static_tap(lanes.default_lanes(), lanes.CLOCK_INSERTION_PS)


def test_engine_keeps_the_link_held_down_through_an_idle_core_reset():
    stim = "\n".join([
        "event rx_lane 3 692 670",
        "reg_write 0x004 0x0000000F",
        "event reset core 32",
    ])
    model = engine.run(stim)
    assert model.eye_failed
    assert model.log_entries() == []
    assert model.retrains == 0


def test_engine_refuses_an_sdram_reset_while_the_link_is_held_down():
    stim = "\n".join([
        "event rx_lane 3 692 670",
        "reg_write 0x004 0x0000000F",
        "event reset sdram 32",
    ])
    with pytest.raises(engine.ScenarioError, match="failed eye search"):
        engine.run(stim)
