import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

ALINES = 512
SAMPLES = 1024
ANGLES = 256
REPLAY = 64
STAGES = ANGLES + REPLAY
WINDOW = 8
METRIC_BITS = 14
FRAME_NUMBERS = 8192


@dataclasses.dataclass(frozen=True)
class Settings:
    sheath_bins: int = 16
    qshift: int = 7
    shadow_length: int = 256
    shadow_threshold: int = 8192
    step_penalty: int = 4
    flat_cost: int = 8
    shadow_penalty: int | None = None
    rounding: bool = False

    def __post_init__(self):
        widths = {
            "sheath_bins": 8,
            "qshift": 3,
            "shadow_length": 11,
            "shadow_threshold": 18,
            "step_penalty": 4,
            "flat_cost": 4,
            "shadow_penalty": 4,
        }
        for name, bits in widths.items():
            value = getattr(self, name)
            if value is None and name == "shadow_penalty":
                continue
            if not 0 <= value < 1 << bits:
                raise ValueError(f"{name}={value} does not fit {bits} bits")


@dataclasses.dataclass
class Result:
    costs: np.ndarray
    flags: np.ndarray
    pointers: np.ndarray
    metrics: np.ndarray
    states: np.ndarray
    angles: np.ndarray
    closed: bool
    words: list
    strength: np.ndarray | None = None
    pairbin: np.ndarray | None = None
    sums: np.ndarray | None = None


def edge_strength(frame):
    x = np.asarray(frame, dtype=np.int32)
    lines, samples = x.shape
    running = np.zeros((lines, samples + 1), dtype=np.int32)
    np.cumsum(x, axis=1, out=running[:, 1:])
    depth = np.arange(WINDOW, samples - WINDOW)
    after = running[:, depth + WINDOW] - running[:, depth]
    before = running[:, depth] - running[:, depth - WINDOW]
    strength = np.zeros((lines, samples), dtype=np.int32)
    strength[:, depth] = np.maximum(after - before, 0)
    return strength


def bins(strength):
    lines, samples = strength.shape
    return strength.reshape(lines, samples // 4, 4).max(axis=2)


def pair_maximum(line_bins):
    lines, count = line_bins.shape
    return line_bins.reshape(lines // 2, 2, count).max(axis=1)


def quantize(pairbin, qshift, rounding=False):
    value = np.asarray(pairbin, dtype=np.int32)
    if not rounding:
        return (value >> qshift) & 15

    # round half up, then saturate
    half = (1 << qshift) >> 1
    return np.minimum((value + half) >> qshift, 15)


def sheath(level, sheath_bins):
    cost = 15 - np.asarray(level, dtype=np.int32)
    cost[..., :sheath_bins] = 15
    return cost


def shadow_sums(frame, sheath_bins, shadow_length):
    x = np.asarray(frame, dtype=np.int32)
    start = 4 * sheath_bins
    end = min(start + shadow_length, x.shape[1])
    if end <= start:
        return np.zeros(x.shape[0], dtype=np.int32)
    return x[:, start:end].sum(axis=1)


def shadow_flags(sums, shadow_threshold):
    shadow = np.asarray(sums) < shadow_threshold
    return shadow.reshape(-1, 2).any(axis=1)


def stage_penalty(flag, settings):
    if flag and settings.shadow_penalty is not None:
        return settings.shadow_penalty
    return settings.step_penalty


def stage_costs(costs, flags, flat_cost):
    flat = np.full(costs.shape[1], flat_cost, dtype=np.int32)
    return [flat if flag else row for row, flag in zip(costs, flags)]


def acs_step(metric, row, penalty):
    best = metric.copy()
    pointer = np.ones(len(metric), dtype=np.int8)

    # state 0 has no down candidate
    down = metric[:-1] + penalty
    take = down < best[1:]
    best[1:][take] = down[take]
    pointer[1:][take] = 0

    # state 255 has no up candidate
    up = metric[1:] + penalty
    take = up < best[:-1]
    best[:-1][take] = up[take]
    pointer[:-1][take] = 2

    return row + best, pointer


def forward(costs, flags, settings, replay=REPLAY):
    angles, states = costs.shape
    rows = stage_costs(np.asarray(costs, dtype=np.int32), flags, settings.flat_cost)
    pointers = np.ones((angles, states), dtype=np.int8)
    metric = np.zeros(states, dtype=np.int32)
    for stage in range(angles + replay):
        angle = stage % angles
        penalty = stage_penalty(bool(flags[angle]), settings)
        metric, pointers[angle] = acs_step(metric, rows[angle], penalty)
        if metric.max() >= 1 << METRIC_BITS:
            raise OverflowError(f"path metric exceeds {METRIC_BITS} bits at stage {stage}")
    return pointers, metric


def argmin_state(metric):
    return int(np.argmin(metric))


def traceback(pointers, last_state, replay=REPLAY):
    angles = pointers.shape[0]
    last = angles + replay - 1
    states = [last_state]
    state = last_state
    for stage in range(last, replay, -1):
        state = state + int(pointers[stage % angles][state]) - 1
        states.append(state)
    stages = np.arange(last, replay - 1, -1)
    return np.array(states), stages % angles


def closure(left, right):
    return abs(int(left) - int(right)) <= 1


def contour_words(states, angles, closed, frame_number):
    frame = (frame_number % FRAME_NUMBERS) << 19
    words = []
    for index, (state, angle) in enumerate(zip(states, angles)):
        word = frame | int(angle) << 8 | int(state)
        if index == 0:
            word |= 1 << 16
        if index == len(states) - 1:
            word |= 1 << 17
            word |= int(closed) << 18
        words.append(word)
    return words


def edge_costs(frame, settings):
    strength = edge_strength(frame)
    pairbin = pair_maximum(bins(strength))
    level = quantize(pairbin, settings.qshift, settings.rounding)
    return strength, pairbin, sheath(level, settings.sheath_bins)


def search(costs, flags, settings, frame_number=0):
    pointers, metric = forward(costs, flags, settings)
    states, angles = traceback(pointers, argmin_state(metric))
    closed = closure(states[-1], states[0])
    words = contour_words(states, angles, closed, frame_number)
    return Result(costs, flags, pointers, metric, states, angles, closed, words)


def run_frame(frame, settings=Settings(), frame_number=0):
    frame = np.asarray(frame)
    if frame.shape != (ALINES, SAMPLES):
        raise ValueError(f"frame shape {frame.shape}, expected {(ALINES, SAMPLES)}")
    strength, pairbin, costs = edge_costs(frame, settings)
    sums = shadow_sums(frame, settings.sheath_bins, settings.shadow_length)
    flags = shadow_flags(sums, settings.shadow_threshold)
    result = search(costs, flags, settings, frame_number)
    return dataclasses.replace(result, strength=strength, pairbin=pairbin, sums=sums)


def radii_by_angle(result):
    radii = np.zeros(len(result.angles), dtype=np.int32)
    radii[result.angles] = result.states
    return radii


def packed_hex(values, bits):
    number = 0
    for index, value in enumerate(values):
        number |= int(value) << (bits * index)
    digits = (bits * len(values) + 3) // 4
    return f"{number:0{digits}x}"


def write_trace(result, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    costs = [packed_hex(row, 4) for row in result.costs]
    (folder / "costs.hex").write_text("\n".join(costs) + "\n")
    flags = [str(int(flag)) for flag in result.flags]
    (folder / "flags.hex").write_text("\n".join(flags) + "\n")
    pointers = [packed_hex(row, 2) for row in result.pointers]
    (folder / "pointers.hex").write_text("\n".join(pointers) + "\n")
    metrics = [f"{int(value):04x}" for value in result.metrics]
    (folder / "metrics.hex").write_text("\n".join(metrics) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Chipata-LCS reference model: contour words of one frame")
    parser.add_argument("frame", help="raw frame, 512 A-lines of 1024 bytes, A-line 0 first ('-' for stdin)")
    defaults = Settings()
    for field in dataclasses.fields(Settings):
        option = "--" + field.name.replace("_", "-")
        if field.type is bool:
            parser.add_argument(option, action="store_true")
        else:
            parser.add_argument(option, type=int, default=getattr(defaults, field.name))
    parser.add_argument("--frame-number", type=int, default=0)
    parser.add_argument("--trace", metavar="DIR", help="also write costs, flags, pointers and final metrics")
    args = parser.parse_args(argv)

    raw = sys.stdin.buffer.read() if args.frame == "-" else Path(args.frame).read_bytes()
    if len(raw) != ALINES * SAMPLES:
        parser.error(f"frame has {len(raw)} bytes, expected {ALINES * SAMPLES}")
    frame = np.frombuffer(raw, dtype=np.uint8).reshape(ALINES, SAMPLES)
    settings = Settings(**{field.name: getattr(args, field.name) for field in dataclasses.fields(Settings)})
    result = run_frame(frame, settings, args.frame_number)
    if args.trace:
        write_trace(result, args.trace)
    sys.stdout.write("".join(f"{word:08x}\n" for word in result.words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
