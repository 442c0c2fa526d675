#!/usr/bin/env python3
import filecmp
import pathlib
import sys
import tempfile
import traceback

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
import rnc_model as rnc  # noqa: E402

CONVERGENCE_FRAMES = 24000
CONVERGENCE_SETTINGS = dict(mu=24000, dshift=14, gshift=13, leak=0, filter_en=1, adapt_en=1)
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# HELPERS

def read_hex(path):
    lines = path.read_text().splitlines()
    check(lines[0] == gen_cases.HEADER, f"{path}: header line missing")
    return [int(line, 16) for line in lines[1:]]


def split_fields(words, width, count):
    mask = (1 << width) - 1
    sign = 1 << (width - 1)
    rows = [[(((word >> (i * width)) & mask) ^ sign) - sign for i in range(count)] for word in words]
    return np.array(rows, dtype=np.int64)


def band_limited_correlation(x, e):
    """Float reference of the gradient path: bins -63..63 of the circular correlation."""
    product = np.conj(np.fft.fft(x)) * np.fft.fft(e)
    product[64:193] = 0
    return np.real(np.fft.ifft(product))[:rnc.NUM_TAPS]


def attenuation_db(seed, secondary_delay, primary_delay, frames=CONVERGENCE_FRAMES, window=4000):
    refs, cabin, sec_words = gen_cases.road_noise(seed, frames, secondary_delay, primary_delay)
    zero_weights = np.zeros(rnc.NUM_REFS * 512, dtype=np.int64)
    recorded, _, _ = gen_cases.closed_loop(CONVERGENCE_SETTINGS, sec_words, zero_weights, refs, cabin)
    errors = recorded[-window:, rnc.NUM_REFS:].astype(float)
    disturbance = cabin.disturbance[:, -window:].T.astype(float)
    return 10 * np.log10(np.mean(errors ** 2) / np.mean(disturbance ** 2))


def gradient_fidelity(seed, secondary_delay, primary_delay, frames=1200):
    """Correlation of the block's gradient with the exact linear one, taps 0-63 and 64-127.

    The weights are zero, so the errors are the disturbance alone.
    """
    refs, cabin, sec_words = gen_cases.road_noise(seed, frames, secondary_delay, primary_delay)
    s_re, s_im = rnc.paths_from_words(sec_words)
    paths = cabin.secondary.astype(float)
    filtered = np.array([[[np.convolve(refs[r].astype(float), paths[k, m])[:frames]
                           for m in range(rnc.NUM_MICS)]
                          for k in range(rnc.NUM_SPEAKERS)]
                         for r in range(rnc.NUM_REFS)])

    lags = 192 - np.arange(rnc.NUM_TAPS)[:, None] + np.arange(rnc.HOP)[None, :]
    block_taps, exact_taps = [], []
    for n in range(511, frames, rnc.HOP):
        errors = np.zeros((rnc.NUM_MICS, rnc.BLOCK), dtype=np.int64)
        errors[:, 192:] = cabin.disturbance[:, n - 63:n + 1]
        x_re, x_im = rnc.forward_transform(refs[:, n - 255:n + 1])
        e_re, e_im = rnc.forward_transform(errors)
        for k in range(rnc.NUM_SPEAKERS):
            spectra = rnc.gradient_spectra(x_re, x_im, s_re[k], s_im[k], e_re, e_im)
            block_taps.append(rnc.inverse_transform(*spectra))
            segment = filtered[:, k, :, n - 255:n + 1][..., lags]
            exact_taps.append(np.einsum("rmtj,mj->rt", segment, errors[:, 192:].astype(float)))

    block_taps = np.array(block_taps, dtype=float)
    exact_taps = np.array(exact_taps)
    return [np.corrcoef(block_taps[..., taps].ravel(), exact_taps[..., taps].ravel())[0, 1]
            for taps in (slice(0, 64), slice(64, 128))]


# TESTS

@test
def impulse_pair():
    x = np.zeros(rnc.BLOCK)
    e = np.zeros(rnc.BLOCK)
    x[0] = e[255] = 1.0
    floating = band_limited_correlation(x, e)
    check(abs(floating[0] - 0.318) < 0.003, f"float tap 0 is {floating[0]:.4f}")
    check(abs(floating[2] + 0.106) < 0.003, f"float tap 2 is {floating[2]:.4f}")

    # All four microphones carry the pair through unit paths, so G is four times larger
    amplitude = 32767
    refs = np.zeros((rnc.NUM_REFS, rnc.BLOCK), dtype=np.int64)
    errors = np.zeros((rnc.NUM_MICS, rnc.BLOCK), dtype=np.int64)
    refs[0, 0] = amplitude
    errors[:, 255] = amplitude
    unit_re = np.full((rnc.NUM_MICS, rnc.NUM_BINS), 32767, dtype=np.int64)
    unit_im = np.zeros((rnc.NUM_MICS, rnc.NUM_BINS), dtype=np.int64)
    spectra = rnc.gradient_spectra(*rnc.forward_transform(refs), unit_re, unit_im,
                                   *rnc.forward_transform(errors))
    taps = rnc.inverse_transform(*spectra)[0]
    full_band = rnc.BLOCK * rnc.NUM_MICS * amplitude ** 2 * (32767 / 32768) / 2 ** 29
    fixed = taps / full_band
    check(abs(fixed[0] - floating[0]) < 0.01, f"fixed tap 0 is {fixed[0]:.4f}")
    check(abs(fixed[2] - floating[2]) < 0.01, f"fixed tap 2 is {fixed[2]:.4f}")
    check(np.abs(fixed - floating).max() < 0.02, "fixed and float taps differ")
    return (f"tap 0: float {floating[0]:.4f}, fixed {fixed[0]:.4f}; "
            f"tap 2: float {floating[2]:.4f}, fixed {fixed[2]:.4f}")


@test
def convergence():
    result = attenuation_db(seed=7, secondary_delay=0, primary_delay=0)
    check(result <= -6.0, f"error power {result:+.2f} dB against the disturbance, -6 dB needed")
    return f"error power {result:.2f} dB against the disturbance over the last 4000 of {CONVERGENCE_FRAMES} frames"


@test
def long_secondary_path():
    # Both runs need the same control filter (primary delay minus secondary delay)
    short_fidelity = gradient_fidelity(seed=7, secondary_delay=0, primary_delay=85)
    long_fidelity = gradient_fidelity(seed=7, secondary_delay=90, primary_delay=175)
    short_db = attenuation_db(seed=7, secondary_delay=0, primary_delay=85)
    long_db = attenuation_db(seed=7, secondary_delay=90, primary_delay=175)

    check(min(short_fidelity) > 0.97, f"short path gradient fidelity {short_fidelity}")
    check(short_db < -3.0, f"short path reaches only {short_db:+.2f} dB")
    check(long_fidelity[1] < short_fidelity[1] - 0.05,
          f"long path keeps fidelity {long_fidelity[1]:.3f} in taps 64-127")
    check(long_db > short_db, f"long path converges as well ({long_db:.2f} dB against {short_db:.2f} dB)")
    return (f"gradient fidelity taps 0-63/64-127: short {short_fidelity[0]:.3f}/{short_fidelity[1]:.3f}, "
            f"long {long_fidelity[0]:.3f}/{long_fidelity[1]:.3f}; "
            f"attenuation short {short_db:.2f} dB, long {long_db:.2f} dB")


@test
def fft_against_numpy():
    rng = np.random.default_rng(11)

    # Inputs below 0.7 of full scale keep every twiddle product out of saturation
    z = rng.integers(-22000, 22000, size=(400, 2, 128))
    z_re, z_im = rnc.fft128(z[:, 0], z[:, 1])
    reference = np.fft.fft(z[:, 0] + 1j * z[:, 1]) / 128
    fft128_error = max(np.abs(z_re - reference.real).max(), np.abs(z_im - reference.imag).max())
    check(fft128_error <= 4.0, f"FFT128 off by {fft128_error:.2f}")

    x = rng.integers(-22000, 22000, size=(400, rnc.BLOCK))
    x_re, x_im = rnc.forward_transform(x)
    reference = np.fft.rfft(x)[:, :rnc.NUM_BINS] / rnc.BLOCK
    forward_error = max(np.abs(x_re - reference.real).max(), np.abs(x_im - reference.imag).max())
    check(forward_error <= 4.0, f"forward transform off by {forward_error:.2f}")

    g_re = rng.integers(-100, 101, size=(400, rnc.NUM_BINS))
    g_im = rng.integers(-100, 101, size=(400, rnc.NUM_BINS))
    g_im[:, 0] = 0
    spectrum = np.zeros((400, rnc.BLOCK), dtype=complex)
    spectrum[:, :rnc.NUM_BINS] = g_re + 1j * g_im
    spectrum[:, rnc.BLOCK - 63:] = np.conj(spectrum[:, 63:0:-1])
    reference = np.real(np.fft.ifft(spectrum)[:, :rnc.NUM_TAPS]) * rnc.BLOCK
    difference = rnc.inverse_transform(g_re, g_im) - reference
    inverse_rms = np.sqrt(np.mean(difference ** 2))
    inverse_error = np.abs(difference).max()
    check(inverse_rms <= 8.0 and inverse_error <= 40.0,
          f"inverse off by {inverse_error:.1f} (rms {inverse_rms:.2f}) on taps up to {np.abs(reference).max():.0f}")

    full_scale = rng.integers(-32768, 32768, size=(2000, rnc.BLOCK))
    f_re, f_im = rnc.forward_transform(full_scale)
    reference = np.fft.rfft(full_scale)[:, :rnc.NUM_BINS] / rnc.BLOCK
    worst = np.maximum(np.abs(f_re - reference.real), np.abs(f_im - reference.imag)).max(axis=1)
    return (f"FFT128 {fft128_error:.2f} LSB, forward {forward_error:.2f} LSB, "
            f"inverse {inverse_error:.1f} LSB max and {inverse_rms:.2f} rms; "
            f"full-scale white input: {np.mean(worst > 4.0) * 100:.1f}% of blocks off by more than 4 LSB")


@test
def scenario_rules():
    settings = dict(mu=24000, dshift=14, gshift=13, leak=0, filter_en=1, adapt_en=1)
    refs, cabin, sec_words = gen_cases.road_noise(seed=9, nframes=330)
    zero_weights = np.zeros(rnc.NUM_REFS * 512, dtype=np.int64)
    frames, plain_drives, _ = gen_cases.closed_loop(settings, sec_words, zero_weights, refs, cabin)
    check(not plain_drives[:256].any() and plain_drives[256].any(), "first hop not at frame 255")

    def replay(events):
        return rnc.run_scenario(settings, sec_words, zero_weights, frames, events)

    drives, _ = replay([(256, rnc.REG_STEP, gen_cases.step(30000, 13))])
    check(np.array_equal(drives[:320], plain_drives[:320]), "STEP at 256 reached the hop ending at 255")
    check(not np.array_equal(drives[320:], plain_drives[320:]), "STEP at 256 missed the hop ending at 319")

    drives, _ = replay([(319, rnc.REG_LEAK, 4)])
    check(np.array_equal(drives[:320], plain_drives[:320]) and not np.array_equal(drives[320:], plain_drives[320:]),
          "LEAK at 319 not applied by the hop ending at 319")

    drives, _ = replay([(310, rnc.REG_CTRL, 0b10), (315, rnc.REG_CTRL, 0b11)])
    check(not drives[310:315].any(), "drives not zero while the filter is off")
    check(np.array_equal(drives[:310], plain_drives[:310]) and np.array_equal(drives[315:], plain_drives[315:]),
          "FILTER_EN changed more than frames 310-314")

    drives, words = replay([(325, rnc.REG_CMD, 1)])
    check(np.array_equal(drives[:325], plain_drives[:325]) and not drives[325:].any() and not words.any(),
          "CLEAR at 325 not seen from frame 325")

    drives, words = replay([(255, rnc.REG_CTRL, 0b01)])
    check(np.array_equal(drives[:256], plain_drives[:256]), "ADAPT_EN off at 255 changed an earlier frame")
    check(not drives[256:].any() and not words.any(), "a hop ran with ADAPT_EN off")
    return "STEP, LEAK, FILTER_EN, CMD.CLEAR and ADAPT_EN take effect at the frames given"


@test
def mute_rules():
    settings = dict(mu=24000, dshift=14, gshift=13, leak=5, filter_en=1, adapt_en=1)
    refs, cabin, sec_words = gen_cases.road_noise(seed=9, nframes=330)
    zero_weights = np.zeros(rnc.NUM_REFS * 512, dtype=np.int64)
    frames, _, _ = gen_cases.closed_loop(settings, sec_words, zero_weights, refs, cabin)

    def replay(events, count=len(frames)):
        drives, words = rnc.run_scenario(settings, sec_words, zero_weights, frames[:count], events)
        return drives, rnc.weights_from_words(words)

    plain_drives, plain_w = replay([])
    _, first_hop_w = replay([], 256)
    check(plain_drives[260:].all(), "a plain drive is zero after the first hop, so a mute would not show")

    # Speaker 3 muted from 262 to 269 and speaker 1 from 300 to 324
    drives, w = replay([(262, rnc.REG_CTRL, gen_cases.ctrl(0b1000)), (270, rnc.REG_CTRL, gen_cases.ctrl(0)),
                        (300, rnc.REG_CTRL, gen_cases.ctrl(0b0010)), (325, rnc.REG_CTRL, gen_cases.ctrl(0))])
    check(not drives[300:325, 1].any() and not drives[262:270, 3].any(), "a muted drive is not zero")
    others = np.ones(drives.shape, dtype=bool)
    others[300:325, 1] = False
    others[262:270, 3] = False
    check(np.array_equal(drives[:320][others[:320]], plain_drives[:320][others[:320]]),
          "an unmuted drive differs from the run with no mute before the hop ending at 319")
    for k in (0, 2):
        check(np.array_equal(w[:, k], plain_w[:, k]), f"speaker {k} weights changed by another speaker's mute")
        check(np.array_equal(drives[:, k], plain_drives[:, k]), f"speaker {k} drives changed by another speaker's mute")
    check(np.array_equal(w[:, 3], first_hop_w[:, 3]), "frames 262 to 269 did not hold speaker 3 at 319")
    check(np.array_equal(w[:, 1], first_hop_w[:, 1]), "the hop ending at 319 changed a held speaker's weights")
    check(not np.array_equal(plain_w[:, 1], first_hop_w[:, 1]), "the hop ending at 319 changes no weight of speaker 1")
    check(not np.array_equal(drives[325:, 1], plain_drives[325:, 1]), "speaker 1 drives show no held commit after the unmute")

    # Leakage alone is dropped too
    no_step = dict(settings, mu=0)
    loaded = rnc.weights_to_words(first_hop_w)
    _, leaked = rnc.run_scenario(no_step, sec_words, loaded, frames[:320], [])
    _, held = rnc.run_scenario(no_step, sec_words, loaded, frames[:320], [(0, rnc.REG_CTRL, gen_cases.ctrl(0b0100))])
    leaked, held = rnc.weights_from_words(leaked), rnc.weights_from_words(held)
    check(np.array_equal(held[:, 2], first_hop_w[:, 2]), "leakage reached a held speaker")
    check(not np.array_equal(leaked[:, 2], first_hop_w[:, 2]), "LEAK 5 changed no weight")
    check(np.array_equal(held[:, [0, 1, 3]], leaked[:, [0, 1, 3]]), "the hold changed the leakage of another speaker")

    # Filter off, adaptation off and clear with a mute set
    drives, _ = replay([(300, rnc.REG_CTRL, gen_cases.ctrl(0b0101, filter_en=0))], 310)
    check(not drives[300:].any(), "a drive is not zero with FILTER_EN 0 and a mute set")
    drives, w = replay([(300, rnc.REG_CTRL, gen_cases.ctrl(0b0101, adapt_en=0))])
    check(np.array_equal(w, first_hop_w), "weights changed with ADAPT_EN 0 and a mute set")
    drives, w = replay([(300, rnc.REG_CTRL, gen_cases.ctrl(0b0101)), (310, rnc.REG_CMD, 1)], 319)
    check(not w.any() and not drives[310:].any(), "CMD.CLEAR left a weight of a muted speaker")
    return "muted drives are 0, other drives and weights bit-exact, a held speaker keeps every weight"


class HoldLog(rnc.RncBlock):
    def hop(self, hold):
        self.holds[self.frame_count - 1] = hold.copy()
        super().hop(hold)


def hold_log(mute_spans, nframes=720, revision=rnc.REVISION):
    """Commit holds of a run with random frames and each speaker muted over its spans.

    mute_spans[k] lists (first, last) frames; the writes land before those frames.
    """
    rng = np.random.default_rng(31)
    frames = rng.integers(-3000, 3000, size=(nframes, rnc.NUM_REFS + rnc.NUM_MICS))
    block = HoldLog(np.zeros(1024, dtype=np.int64), np.zeros(rnc.NUM_REFS * 512, dtype=np.int64), revision)
    block.holds = {}
    for offset, value in rnc.setup_writes(CONVERGENCE_SETTINGS):
        block.write(offset, value)
    for n in range(nframes):
        mute = sum(1 << k for k, spans in enumerate(mute_spans) for first, last in spans if first <= n <= last)
        if n == 0 or mute != previous:
            block.write(rnc.REG_CTRL, gen_cases.ctrl(mute))
        previous = mute
        block.frame(frames[n, :rnc.NUM_REFS], frames[n, rnc.NUM_REFS:])
    return block.holds


def next_hop_ends(frame, count=2):
    """The hop-end frames (n mod 64 = 63, counted from frame 0) after frame."""
    first = frame | (rnc.HOP - 1)
    if first == frame:
        first += rnc.HOP
    return [first + i * rnc.HOP for i in range(count)]


@test
def hold_after_mute():
    check(rnc.RncBlock([0] * 1024, [0] * 3072).read(rnc.REG_ID) == 0x524E4302, "ID is not 0x524E4302")

    # One muted frame at several places in a hop, and before the first hop
    places = [0, 62, 63, 100, 191, 192, 200, 254, 255, 256, 300, 318, 319, 320, 350, 382, 446]
    for frame in places:
        holds = hold_log([[(frame, frame)], [], [], []])
        muted_at_end = [frame] if frame % rnc.HOP == rnc.HOP - 1 else []
        want = [n for n in muted_at_end + next_hop_ends(frame) if n >= rnc.FIRST_HOP_END]
        got = [n for n, hold in sorted(holds.items()) if hold[0]]
        check(got == want, f"a mute at frame {frame} holds the hops ending at {got}, expected {want}")
        check(not any(hold[1:].any() for hold in holds.values()), f"a mute of speaker 0 at frame {frame} held another")

    # The window ends with the second hop end after the last muted frame
    holds = hold_log([[(260, 300)], [(330, 340), (400, 401)], [(383, 383)], [(200, 447)]])
    want = {255: 0b1000, 319: 0b1001, 383: 0b1111, 447: 0b1110, 511: 0b1110, 575: 0b1000, 639: 0b0000}
    for n, mask in want.items():
        got = sum(int(bit) << k for k, bit in enumerate(holds[n]))
        check(got == mask, f"hop ending at {n} holds {got:04b}, expected {mask:04b}")

    # Release 1.2 holds only what is muted at the hop end
    holds = hold_log([[(260, 300)], [(330, 383)], [], []], revision=1)
    got = {n: sum(int(bit) << k for k, bit in enumerate(hold)) for n, hold in holds.items()}
    check(got[319] == 0 and got[383] == 0b0010 and not any(got[n] for n in got if n not in (383,)),
          f"release 1.2 holds {got}")
    return f"single muted frames at {len(places)} places hold the next two hop ends from 255 on"


@test
def unmute_case_rules():
    case = gen_cases.unmute_case()
    old = gen_cases.unmute_case(revision=1)
    w = rnc.weights_from_words(case[6])
    w_old = rnc.weights_from_words(old[6])
    for k in range(rnc.NUM_SPEAKERS):
        check(not np.array_equal(w[:, k], w_old[:, k]), f"speaker {k} ends with the 1.2 weights")

    # Replaying the 1.3 frames with the 1.2 rule first differs at the held commits
    settings, sec_words, wgt_words, frames, events, drives, _ = case
    replay, _ = rnc.run_scenario(settings, sec_words, wgt_words, frames, events, revision=1)
    differ = replay != drives
    first = [int(np.argmax(differ[:, k])) if differ[:, k].any() else None for k in range(rnc.NUM_SPEAKERS)]
    check(first == [None, 448, 512, 384], f"the 1.2 rule first changes the drives at frames {first}")
    return f"replayed with the 1.2 rule, the drives of speakers 1 to 3 first differ at frames {first[1:]}"


@test
def low_level_gradient():
    """A -40 dBFS tone against a -51 dBFS error: a shift of 13 rounds G to
    zero, a shift of 7 keeps it."""
    n = np.arange(rnc.BLOCK)
    tone = np.round(328 * np.sin(2 * np.pi * 16 * n / rnc.BLOCK)).astype(np.int64)
    refs = np.zeros((rnc.NUM_REFS, rnc.BLOCK), dtype=np.int64)
    refs[0] = tone
    errors = np.zeros((rnc.NUM_MICS, rnc.BLOCK), dtype=np.int64)
    errors[:, rnc.BLOCK - rnc.HOP:] = np.round(88 * np.sin(2 * np.pi * 16 * n[-rnc.HOP:] / rnc.BLOCK))
    half = np.full((rnc.NUM_MICS, rnc.NUM_BINS), 16384, dtype=np.int64)
    zero = np.zeros_like(half)
    x = rnc.forward_transform(refs)
    e = rnc.forward_transform(errors)
    coarse = rnc.gradient_spectra(*x, half, zero, *e, gshift=13)
    fine = rnc.gradient_spectra(*x, half, zero, *e, gshift=7)
    check(not np.any(coarse[0]) and not np.any(coarse[1]), "a shift of 13 left a nonzero G")
    check(np.abs(fine[0][0]).max() + np.abs(fine[1][0]).max() > 0, "a shift of 7 left G at zero")
    d = rnc.deltas(rnc.inverse_transform(fine[0][0], fine[1][0]), 24000)
    check(np.any(d), "no delta with a shift of 7")
    return f"max |G| {max(np.abs(fine[0][0]).max(), np.abs(fine[1][0]).max())} at shift 7, 0 at 13"


@test
def committed_cases_replay():
    cases = gen_cases.CASES_DIR
    for name in gen_cases.CASES:
        directory = cases / name
        values = read_hex(directory / "settings.hex")
        check(len(values) == 7, f"{name}: settings.hex has {len(values)} values")
        settings = dict(zip(("mu", "dshift", "leak", "filter_en", "adapt_en"), values[:5]))
        settings["gshift"] = values[6]
        nframes = values[5]

        sec_words = read_hex(directory / "sec.hex")
        wgt_words = read_hex(directory / "wgt.hex")
        frames = split_fields(read_hex(directory / "frames.hex"), 16, rnc.NUM_REFS + rnc.NUM_MICS)
        expected_drives = split_fields(read_hex(directory / "spk.hex"), 24, rnc.NUM_SPEAKERS)
        expected_words = read_hex(directory / "wgt_end.hex")
        flat = read_hex(directory / "events.hex")
        events = [tuple(flat[1 + 3 * i:4 + 3 * i]) for i in range(flat[0])]

        check(len(sec_words) == 1024 and len(wgt_words) == 3072 and len(expected_words) == 3072,
              f"{name}: bank file length")
        check(len(frames) == nframes and len(expected_drives) == nframes, f"{name}: frame count")
        check(len(flat) == 1 + 3 * flat[0], f"{name}: events.hex length")

        drives, words = rnc.run_scenario(settings, sec_words, wgt_words, frames, events)
        check(np.array_equal(drives, expected_drives), f"{name}: drives differ from spk.hex")
        check(np.array_equal(words, expected_words), f"{name}: weights differ from wgt_end.hex")
    return f"{', '.join(gen_cases.CASES)} replay from their hex files"


@test
def cases_reproducible():
    committed = gen_cases.CASES_DIR
    check(committed.is_dir(), f"{committed} missing")
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        gen_cases.generate(fresh)
        folders = list(gen_cases.CASES) + ["units"]
        committed_files = sorted(p.relative_to(committed) for f in folders for p in (committed / f).glob("*.hex"))
        fresh_files = sorted(p.relative_to(fresh) for f in folders for p in (fresh / f).glob("*.hex"))
        check(committed_files == fresh_files, "generated file set differs from the committed one")
        differing = [str(p) for p in fresh_files if not filecmp.cmp(committed / p, fresh / p, shallow=False)]
        check(not differing, f"regenerated files differ: {', '.join(differing)}")
    return f"{len(fresh_files)} files regenerate identically"


# MAIN

def main():
    passed = failed = 0
    for function in TESTS:
        try:
            detail = function()
            print(f"PASS {function.__name__}: {detail}")
            passed += 1
        except Exception as error:
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
