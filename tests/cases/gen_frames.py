import argparse
import dataclasses
import sys
import time
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lcs_model  # noqa: E402
from lcs_model import ALINES, SAMPLES, Settings  # noqa: E402

GOLDEN = 0x9E3779B9
MASK = 0xFFFFFFFF

SINE = (
    0, 13, 25, 37, 49, 60, 71, 81, 91, 99, 106, 113, 118, 122, 126, 127,
    128, 127, 126, 122, 118, 113, 106, 99, 91, 81, 71, 60, 49, 37, 25, 13,
    0, -13, -25, -37, -49, -60, -71, -81, -91, -99, -106, -113, -118, -122, -126, -127,
    -128, -127, -126, -122, -118, -113, -106, -99, -91, -81, -71, -60, -49, -37, -25, -13,
)

HARMONICS = 3
SECTORS = 2


@dataclasses.dataclass(frozen=True)
class Harmonic:
    order: int = 0
    amplitude: int = 0
    phase: int = 0


@dataclasses.dataclass(frozen=True)
class Sector:
    start: int = 0
    count: int = 0
    guidewire_depth: int = 0
    guidewire_width: int = 0


@dataclasses.dataclass(frozen=True)
class Description:
    seed: int
    catheter_end: int = 12
    catheter_level: int = 200
    sheath_start: int = 24
    sheath_end: int = 40
    sheath_level: int = 170
    lumen_level: int = 8
    wall_level: int = 150
    wall_decay: int = 2
    radius: int = 45
    jump_start: int = 0
    jump_count: int = 0
    jump_radius: int = 0
    harmonics: tuple = ()
    spiral: int = 0
    spiral_start: int = 0
    speckle: int = 12
    shadow_shift: int = 3
    guidewire_level: int = 230
    sectors: tuple = ()

    def __post_init__(self):
        if len(self.harmonics) > HARMONICS or len(self.sectors) > SECTORS:
            raise ValueError("at most three harmonics and two sectors")
        lines = [line for sector in self.sectors for line in sector_lines(sector)]
        if len(lines) != len(set(lines)):
            raise ValueError("shadow sectors overlap")

    def line(self, frame_number):
        fields = [("number", frame_number), ("seed", f"{self.seed:08x}")]
        for field in dataclasses.fields(self):
            if field.name not in ("seed", "harmonics", "sectors"):
                fields.append((field.name, getattr(self, field.name)))
        harmonics = list(self.harmonics) + [Harmonic()] * (HARMONICS - len(self.harmonics))
        for index, harmonic in enumerate(harmonics, 1):
            for field in dataclasses.fields(Harmonic):
                fields.append((f"h{index}_{field.name}", getattr(harmonic, field.name)))
        sectors = list(self.sectors) + [Sector()] * (SECTORS - len(self.sectors))
        for index, sector in enumerate(sectors, 1):
            for field in dataclasses.fields(Sector):
                fields.append((f"s{index}_{field.name}", getattr(sector, field.name)))
        return "frame " + " ".join(f"{name}={value}" for name, value in fields)


def sector_lines(sector):
    return [(sector.start + offset) % ALINES for offset in range(sector.count)]


def xorshift32(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state


def aline_seed(seed, aline):
    state = (seed + (aline + 1) * GOLDEN) & MASK
    return state if state else 1


def random_words(seed):
    state = np.array([aline_seed(seed, aline) for aline in range(ALINES)], dtype=np.uint32)
    words = np.empty((ALINES, SAMPLES), dtype=np.uint32)
    for depth in range(SAMPLES):
        state ^= state << np.uint32(13)
        state ^= state >> np.uint32(17)
        state ^= state << np.uint32(5)
        words[:, depth] = state
    return words


def sine(phase):
    phase &= 511
    index = phase >> 3
    fraction = phase & 7
    return (SINE[index] * (8 - fraction) + SINE[(index + 1) & 63] * fraction) >> 3


def wall_depths(description):
    depths = []
    for aline in range(ALINES):
        total = 0
        for harmonic in description.harmonics:
            total += harmonic.amplitude * sine(harmonic.order * aline + harmonic.phase)
        total += (description.spiral * ((aline - description.spiral_start) & 511)) >> 2
        radius = description.radius
        if (aline - description.jump_start) & 511 < description.jump_count:
            radius = description.jump_radius
        depths.append(4 * radius + (total >> 5))
    return np.array(depths, dtype=np.int32)


def make_frame(description):
    d = description
    depth = np.arange(SAMPLES, dtype=np.int32)[None, :]
    wall = wall_depths(d)[:, None]

    # base image
    decayed = np.maximum(d.wall_level - ((depth - wall).clip(min=0) >> d.wall_decay), d.lumen_level)
    base = np.where(depth >= wall, decayed, d.lumen_level)
    shadowed = np.zeros((ALINES, 1), dtype=bool)
    guidewire = np.zeros((ALINES, SAMPLES), dtype=bool)
    for sector in d.sectors:
        for aline in sector_lines(sector):
            shadowed[aline] = True
            end = sector.guidewire_depth + sector.guidewire_width
            guidewire[aline] = (depth[0] >= sector.guidewire_depth) & (depth[0] < end)
    base = np.where(guidewire, d.guidewire_level, base)
    base = np.where((depth >= d.sheath_start) & (depth < d.sheath_end), d.sheath_level, base)
    base = np.where(depth < d.catheter_end, d.catheter_level, base)

    # speckle
    top = (random_words(d.seed) >> np.uint32(24)).astype(np.int32)
    noise = ((top * (2 * d.speckle + 1)) >> 8) - d.speckle
    sample = np.clip(base + noise, 0, 255)

    # guidewire shadow
    dark = shadowed & (depth >= d.sheath_end) & ~guidewire
    sample = np.where(dark, sample >> d.shadow_shift, sample)
    return sample.astype(np.uint8)


def frame_checksum(frame):
    return zlib.crc32(np.ascontiguousarray(frame, dtype=np.uint8).tobytes())


@dataclasses.dataclass(frozen=True)
class Frame:
    description: Description
    settings: Settings = Settings()
    number: int = 0


CASES = {
    "normal": [
        Frame(Description(seed=0x00C0FFEE, harmonics=(Harmonic(1, 6, 40), Harmonic(2, 4, 300)))),
    ],
    "wall_dim_oval": [
        Frame(Description(seed=0x13572468, wall_level=130, radius=42,
                          harmonics=(Harmonic(2, 12, 64),))),
    ],
    "wall_mid_lobed": [
        Frame(Description(seed=0x2468ACE0, wall_level=155, radius=46,
                          harmonics=(Harmonic(3, 8, 0), Harmonic(1, 5, 200)))),
    ],
    "wall_bright_eccentric": [
        Frame(Description(seed=0x0BADF00D, wall_level=180, radius=40,
                          harmonics=(Harmonic(1, 14, 128), Harmonic(4, 3, 50), Harmonic(5, 2, 0)))),
    ],
    "speckle_heavy": [
        Frame(Description(seed=0x5EC7C1E5, speckle=60, wall_level=160, radius=44,
                          harmonics=(Harmonic(2, 6, 100),))),
    ],
    "shadow_sectors": [
        Frame(Description(seed=0x5AD0F00D, radius=44, harmonics=(Harmonic(1, 8, 0),),
                          sectors=(Sector(500, 24, 150, 8), Sector(250, 20, 0, 0)))),
    ],
    "settings_varied": [
        Frame(Description(seed=0x7E57AB1E, wall_level=140, radius=50, speckle=20,
                          harmonics=(Harmonic(1, 9, 300), Harmonic(3, 3, 20)),
                          sectors=(Sector(100, 30, 0, 0),)),
              Settings(sheath_bins=20, qshift=5, shadow_length=300, shadow_threshold=9000,
                       step_penalty=7, flat_cost=3), 4097),
    ],
    "seam_outer": [
        Frame(Description(seed=0x0E7E0E7E, radius=253, wall_level=170, speckle=6),
              Settings(shadow_threshold=0)),
    ],
    "seam_inner": [
        Frame(Description(seed=0x11111111, catheter_end=0, sheath_start=0, sheath_end=0,
                          radius=2, wall_level=170, speckle=6),
              Settings(sheath_bins=0, shadow_threshold=0)),
    ],
    "seam_spiral": [
        Frame(Description(seed=0x5A1A1A1A, catheter_end=0, sheath_start=0, sheath_end=0,
                          radius=2, spiral=252, spiral_start=128, wall_level=170, speckle=6),
              Settings(sheath_bins=0, shadow_threshold=0)),
    ],
    "seam_jump": [
        Frame(Description(seed=0x0EDCBA98, catheter_end=0, sheath_start=0, sheath_end=0,
                          radius=253, jump_start=128, jump_count=256, jump_radius=2,
                          wall_level=170, speckle=6),
              Settings(sheath_bins=0, shadow_threshold=0)),
    ],
    "flat": [
        Frame(Description(seed=1, catheter_level=100, sheath_level=100, lumen_level=100,
                          wall_level=100, speckle=0)),
    ],
    "flat_shadowed": [
        Frame(Description(seed=1, catheter_level=0, sheath_level=0, lumen_level=0,
                          wall_level=0, speckle=0)),
    ],
    "catheter_bright": [
        Frame(Description(seed=0xCA7E7E12, catheter_end=8, catheter_level=255, sheath_level=220,
                          wall_level=130, radius=48, harmonics=(Harmonic(2, 5, 30),))),
    ],
    "back_to_back": [
        Frame(Description(seed=0xB2B00001, catheter_end=0, sheath_start=0, sheath_end=0,
                          radius=40, harmonics=(Harmonic(1, 6, 90),),
                          sectors=(Sector(508, 8, 168, 8),)),
              Settings(sheath_bins=0, shadow_length=512, step_penalty=1), 0),
        Frame(Description(seed=0xB2B00002, catheter_end=0, sheath_start=0, sheath_end=0,
                          radius=60, wall_level=165, harmonics=(Harmonic(2, 7, 10),),
                          sectors=(Sector(200, 16, 0, 0),)),
              Settings(sheath_bins=0, shadow_length=512, step_penalty=1), 1),
    ],
}


def settings_line(settings):
    names = ("sheath_bins", "qshift", "shadow_length", "shadow_threshold", "step_penalty", "flat_cost")
    return "settings " + " ".join(f"{name}={getattr(settings, name)}" for name in names)


def ranges(values):
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans) or "none"


def run_case(frames):
    sections = []
    for item in frames:
        frame = make_frame(item.description)
        result = lcs_model.run_frame(frame, item.settings, item.number)
        sections.append((item, frame, result))
    return sections


def case_text(name, sections):
    lines = [
        "# generated by tests/cases/gen_frames.py with the reference model in model/lcs_model.py",
        "# regenerate with: python3 tests/cases/gen_frames.py --out tests/cases",
        f"# case {name}, {len(sections)} frame(s)",
    ]
    for item, frame, result in sections:
        radii = lcs_model.radii_by_angle(result)
        flagged = [angle for angle, flag in enumerate(result.flags) if flag]
        lines += [
            item.description.line(item.number),
            settings_line(item.settings),
            f"# frame crc32 {frame_checksum(frame):08x}",
            f"# flagged angles {ranges(flagged)}",
            f"# radius mean {radii.mean():.2f} min {radii.min()} max {radii.max()}, "
            f"angle 63 {radii[63]}, angle 64 {radii[64]}, closed {int(result.closed)}",
        ]
        lines += [f"{word:08x}" for word in result.words]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="synthetic pullback frames and their expected contours")
    parser.add_argument("--out", required=True, help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("--raw", metavar="DIR", help="also write every frame as raw bytes")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args(argv)

    out = Path(args.out)
    names = args.cases or list(CASES)
    failed = []
    for name in names:
        started = time.perf_counter()
        sections = run_case(CASES[name])
        text = case_text(name, sections)
        path = out / f"{name}.txt"
        if args.check:
            if not path.exists() or path.read_text() != text:
                failed.append(name)
        else:
            out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        if args.raw:
            raw = Path(args.raw)
            raw.mkdir(parents=True, exist_ok=True)
            for index, (_, frame, _) in enumerate(sections):
                (raw / f"{name}_{index}.bin").write_bytes(frame.tobytes())
        seconds = (time.perf_counter() - started) / len(sections)
        print(f"{name}: {len(sections)} frame(s), {seconds:.2f} s per frame")
    if failed:
        print("differ from the committed files: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
