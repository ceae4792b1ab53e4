import sys
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_frames  # noqa: E402
import lcs_model as model  # noqa: E402
from lcs_model import Settings  # noqa: E402


def step_line(depth, low, high, samples=1024):
    line = np.full(samples, low, dtype=np.int32)
    line[depth:] = high
    return line


def joined_search(costs, flags, settings, outer):
    # outer candidates tied to a constant, or states 0 and 255 joined as neighbours
    rows = model.stage_costs(costs, flags, settings.flat_cost)
    angles, states = costs.shape
    pointers = np.ones((angles, states), dtype=np.int8)
    metric = np.zeros(states, dtype=np.int64)
    for stage in range(angles + model.REPLAY):
        angle = stage % angles
        penalty = settings.step_penalty
        down = np.roll(metric, 1) + penalty
        up = np.roll(metric, -1) + penalty
        if outer != "ring":
            down[0] = outer + penalty
            up[-1] = outer + penalty
        best = metric.copy()
        pointer = np.ones(states, dtype=np.int8)
        take = down < best
        best[take] = down[take]
        pointer[take] = 0
        take = up < best
        best[take] = up[take]
        pointer[take] = 2
        metric = rows[angle] + best
        pointers[angle] = pointer
    state = int(np.argmin(metric))
    path = [state]
    for stage in range(model.STAGES - 1, model.REPLAY, -1):
        state = (state + int(pointers[stage % angles][state]) - 1) % states
        path.append(state)
    return path


# edge strength

def test_step_edge_strength():
    frame = step_line(100, 0, 50)[None, :]
    strength = model.edge_strength(frame)[0]
    for depth in range(80, 121):
        assert strength[depth] == 50 * max(8 - abs(depth - 100), 0), depth
    assert model.bins(strength[None, :])[0][25] == 400


def test_falling_edge_is_zero():
    strength = model.edge_strength(step_line(300, 200, 10)[None, :])
    assert not strength.any()


def test_margins_are_zero():
    frame = np.stack([step_line(4, 0, 255), step_line(1015, 0, 255), step_line(1020, 0, 255)])
    strength = model.edge_strength(frame)
    assert not strength[:, :8].any()
    assert not strength[:, 1016:].any()
    assert strength[0][8] == 4 * 255
    assert strength[1][1015] == 8 * 255
    assert strength[2][1015] == 3 * 255


def test_window_stays_inside_aline():
    frame = np.zeros((4, 1024), dtype=np.int32)
    frame[1, :8] = 255
    frame[3, :8] = 255
    strength = model.edge_strength(frame)
    assert not strength[0].any()
    assert not strength[2].any()


def test_bins_and_pairs():
    strength = np.zeros((4, 1024), dtype=np.int32)
    strength[0][4 * 7 + 3] = 9
    strength[1][4 * 7] = 11
    strength[2][4 * 255 + 1] = 5
    pairbin = model.pair_maximum(model.bins(strength))
    assert pairbin.shape == (2, 256)
    assert pairbin[0][7] == 11
    assert pairbin[1][255] == 5
    assert pairbin.sum() == 16


# costs

def test_quantizer_wraps_at_sixteen():
    for qshift in range(8):
        limit = 16 << qshift
        assert model.quantize(limit - 1, qshift) == 15
        assert model.quantize(limit, qshift) == 0
        assert model.quantize(limit + (3 << qshift), qshift) == 3
        assert model.quantize((1 << qshift) - 1, qshift) == 0
    assert model.quantize(2040, 7) == 15


def test_rounding_quantizer_saturates():
    assert model.quantize(63, 4, rounding=True) == 4
    assert model.quantize(56, 4, rounding=True) == 4
    assert model.quantize(55, 4, rounding=True) == 3
    assert model.quantize(16 << 4, 4, rounding=True) == 15
    assert model.quantize(2040, 0, rounding=True) == 15
    assert model.quantize(9, 0, rounding=True) == 9


def test_sheath_bins_cost_fifteen():
    level = np.full((2, 256), 6, dtype=np.int32)
    cost = model.sheath(level, 16)
    assert (cost[:, :16] == 15).all()
    assert (cost[:, 16:] == 9).all()
    assert (model.sheath(level, 0) == 9).all()


# shadow

def test_shadow_window():
    frame = np.ones((2, 1024), dtype=np.int32)
    assert (model.shadow_sums(frame, 16, 256) == 256).all()
    assert (model.shadow_sums(frame, 250, 100) == 24).all()
    assert (model.shadow_sums(frame, 0, 2047) == 1024).all()
    assert (model.shadow_sums(frame, 255, 0) == 0).all()
    assert (model.shadow_sums(np.full((2, 1024), 255), 0, 2047) == 261120).all()


def test_shadow_flags_per_pair():
    sums = np.array([9000, 9000, 8191, 9000, 9000, 8192])
    assert list(model.shadow_flags(sums, 8192)) == [False, True, False]
    assert not model.shadow_flags(np.zeros(6), 0).any()


def test_stage_penalty_choice():
    assert model.stage_penalty(True, Settings()) == 4
    assert model.stage_penalty(True, Settings(shadow_penalty=0)) == 0
    assert model.stage_penalty(False, Settings(shadow_penalty=9)) == 4


# search

def test_tie_rules():
    row = np.zeros(3, dtype=np.int32)
    _, pointer = model.acs_step(np.array([0, 4, 0]), row, 4)
    assert pointer[1] == 1
    _, pointer = model.acs_step(np.array([0, 9, 0]), row, 4)
    assert pointer[1] == 0
    _, pointer = model.acs_step(np.array([5, 9, 0]), row, 4)
    assert pointer[1] == 2


def test_outer_candidates_excluded():
    row = np.array([2, 2, 2], dtype=np.int32)
    metric, pointer = model.acs_step(np.array([3, 5, 3]), row, 0)
    assert list(pointer) == [1, 0, 1]
    assert list(metric) == [5, 5, 5]
    metric, pointer = model.acs_step(np.array([9, 0, 9]), row, 4)
    assert list(pointer) == [2, 1, 0]
    assert list(metric) == [6, 2, 6]


def test_hand_worked_search():
    costs = np.array([
        [5, 0, 5, 5],
        [5, 5, 0, 5],
        [5, 5, 5, 0],
        [0, 5, 5, 5],
    ])
    settings = Settings(step_penalty=1)
    pointers, metric = model.forward(costs, np.zeros(4, dtype=bool), settings, replay=2)
    assert pointers.tolist() == [[1, 0, 1, 1], [2, 1, 0, 1], [1, 2, 1, 0], [2, 1, 2, 1]]
    assert metric.tolist() == [15, 14, 10, 17]
    states, angles = model.traceback(pointers, model.argmin_state(metric), replay=2)
    assert states.tolist() == [2, 1, 0, 1]
    assert angles.tolist() == [1, 0, 3, 2]
    assert model.closure(states[-1], states[0])


def test_flat_stage_and_flat_frame():
    costs = np.full((256, 256), 15, dtype=np.int32)
    result = model.search(costs, np.zeros(256, dtype=bool), Settings())
    assert not result.states.any()
    assert (result.pointers == 1).all()
    assert result.metrics.tolist() == [15 * 320] * 256
    assert result.closed
    result = model.search(costs, np.ones(256, dtype=bool), Settings(flat_cost=3))
    assert result.metrics.tolist() == [3 * 320] * 256


def test_tied_outer_candidate_changes_flat_frame():
    costs = np.full((256, 256), 15, dtype=np.int32)
    flags = np.zeros(256, dtype=bool)
    assert joined_search(costs, flags, Settings(), 1 << 20) == [0] * 256
    assert joined_search(costs, flags, Settings(), 0) != [0] * 256


def test_argmin_lowest_index():
    assert model.argmin_state(np.array([7, 3, 5, 3, 3])) == 1
    assert model.argmin_state(np.array([2] * 256)) == 0


def test_closure_without_wrap():
    assert not model.closure(0, 255)
    assert not model.closure(255, 0)
    assert model.closure(254, 255)
    assert model.closure(1, 0)
    assert model.closure(40, 40)
    assert not model.closure(40, 42)


# contour words

def test_contour_words():
    frame = gen_frames.make_frame(gen_frames.CASES["normal"][0].description)
    result = model.run_frame(frame, Settings(), 8192 + 37)
    words = result.words
    assert len(words) == 256
    assert [word >> 8 & 255 for word in words] == list(range(63, -1, -1)) + list(range(255, 63, -1))
    assert all(word >> 19 == 37 for word in words)
    assert [word >> 16 & 1 for word in words] == [1] + [0] * 255
    assert [word >> 17 & 1 for word in words] == [0] * 255 + [1]
    assert all(word >> 18 & 1 == 0 for word in words[:-1])
    assert words[-1] >> 18 & 1 == int(result.closed)
    assert words[0] & 255 == result.states[0]


def test_open_contour_word():
    words = model.contour_words([255, 0], [63, 64], model.closure(0, 255), 1)
    assert words == [0x00093FFF, 0x000A4000]


# generator and cases

def test_xorshift_sequence():
    state = 1
    outputs = []
    for _ in range(3):
        state = gen_frames.xorshift32(state)
        outputs.append(state)
    assert outputs == [270369, 67634689, 2647435461]


def test_generator_checksum():
    description = gen_frames.CASES["normal"][0].description
    frame = gen_frames.make_frame(description)
    assert frame.shape == (512, 1024) and frame.dtype == np.uint8
    assert zlib.crc32(frame.tobytes()) == 0xAA3258A2


def test_catheter_case_needs_window_inside_aline():
    item = gen_frames.CASES["catheter_bright"][0]
    frame = gen_frames.make_frame(item.description)
    result = model.run_frame(frame, item.settings)
    spilled = np.concatenate([frame, np.roll(frame, -1, axis=0)[:, :8]], axis=1)
    strength = model.edge_strength(spilled)[:, :1024]
    costs = model.sheath(model.quantize(model.pair_maximum(model.bins(strength)), 7), 16)
    assert max(model.search(costs, result.flags, item.settings).states) >= 254
    assert max(result.states) < 64


def test_back_to_back_case_needs_own_flag():
    first, second = gen_frames.CASES["back_to_back"]
    result = model.run_frame(gen_frames.make_frame(first.description), first.settings)
    following = model.run_frame(gen_frames.make_frame(second.description), second.settings)
    assert result.flags[0] and not following.flags[0]
    flags = result.flags.copy()
    flags[0] = following.flags[0]
    assert model.search(result.costs, flags, first.settings).words != result.words


def test_seam_jump_case_needs_open_ends():
    item = gen_frames.CASES["seam_jump"][0]
    result = model.run_frame(gen_frames.make_frame(item.description), item.settings)
    assert joined_search(result.costs, result.flags, item.settings, 1 << 20) == result.states.tolist()
    assert joined_search(result.costs, result.flags, item.settings, "ring") != result.states.tolist()


def test_committed_cases_are_current():
    assert gen_frames.main(["--out", str(ROOT / "tests" / "cases"), "--check"]) == 0


def scalar_sample_line(description, aline):
    # sample by sample, as a testbench port would build it
    d = description
    total = 0
    for harmonic in d.harmonics:
        total += harmonic.amplitude * gen_frames.sine(harmonic.order * aline + harmonic.phase)
    total += (d.spiral * ((aline - d.spiral_start) % 512)) >> 2
    radius = d.jump_radius if (aline - d.jump_start) % 512 < d.jump_count else d.radius
    wall = 4 * radius + (total >> 5)
    sector = next((s for s in d.sectors if (aline - s.start) % 512 < s.count), None)

    state = gen_frames.aline_seed(d.seed, aline)
    line = []
    for depth in range(1024):
        state = gen_frames.xorshift32(state)
        guidewire = sector is not None and sector.guidewire_depth <= depth < sector.guidewire_depth + sector.guidewire_width
        base = d.lumen_level
        if depth >= wall:
            base = max(d.wall_level - ((depth - wall) >> d.wall_decay), d.lumen_level)
        if guidewire:
            base = d.guidewire_level
        if d.sheath_start <= depth < d.sheath_end:
            base = d.sheath_level
        if depth < d.catheter_end:
            base = d.catheter_level
        noise = (((state >> 24) * (2 * d.speckle + 1)) >> 8) - d.speckle
        sample = min(max(base + noise, 0), 255)
        if sector is not None and depth >= d.sheath_end and not guidewire:
            sample >>= d.shadow_shift
        line.append(sample)
    return line


def test_scalar_recipe_matches_generator():
    for name in ("shadow_sectors", "seam_jump", "seam_spiral", "speckle_heavy"):
        description = gen_frames.CASES[name][0].description
        frame = gen_frames.make_frame(description)
        for aline in (0, 1, 127, 128, 255, 256, 383, 500, 511):
            assert scalar_sample_line(description, aline) == frame[aline].tolist(), (name, aline)
