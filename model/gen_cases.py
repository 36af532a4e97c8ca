import argparse
import cmath
import math
import pathlib
import random

import gnss_rre_model as model

SEED = 20240611
BAND_RATE = 29.667e6
CAPTURE_ROUNDS = 160
REPLAY_OUTPUTS = 4000
FORMAT_OUTPUTS = 1000
SPARE_BLOCKS = 2
APPLY_FIRST_ROUND = 400
APPLY_CANDIDATES = 32
APPLY_WINDOW = 32
ONE = 1 << model.ACC_BITS


def step_value(ratio):
    return round(ratio * ONE)


def increment_value(frequency):
    return round(frequency / BAND_RATE * (1 << model.NCO_BITS)) % (1 << model.NCO_BITS)


README = """\
.. {generator}

Replay and record cases
=======================

Each folder holds one case for the top-level testbench. Every file is read with ``$readmemh`` and holds
one hexadecimal value per line without prefix, after a first comment line that names the generator and
the TAPS value. The cases must be regenerated whenever TAPS changes. Every band is enabled
(``RPL_CTRL.band_enable`` = 0xF) in every case.

======== ==============================================================================================
case     content
======== ==============================================================================================
workload 160 capture rounds with their record stream, and 4,000 outputs per band of a replay
apply    a replay whose step and NCO increment change on ``RPL_CMD.apply``, for 32 candidate rounds
format   a replay whose band 0 blocks carry exponents 7 to 15 and arbitrary header fields
======== ==============================================================================================

Files
-----

================= ================ ==========================================================================
file              digits per line  value
================= ================ ==========================================================================
``capture.hex``   7                {cap_valid, cap_band[1:0], cap_i[11:0], cap_q[11:0]}, one line per cycle
``record.hex``    16               expected ``rec_axis_tdata`` words in stream order
``coef.hex``      3                line 8p + t holds c[p][t] (12-bit two's complement), 0 for t >= TAPS
``config.hex``    11, 10, 8, 8     line 4b to 4b + 3: step, initial timing phase, NCO increment and
                                   initial NCO phase of band b
``replay_bN.hex`` 16               ``rpl_axis_tdata`` words of band N (``rpl_axis_tdest`` = N) in order
``dac.hex``       8                {dac_band[1:0], dac_i[13:0], dac_q[13:0]} of every output from the
                                   first after ``replay_start``, band 0 to 3 in turn
``apply.hex``     11               line 2b: new step of band b, line 2b + 1: new NCO increment of band b
``apply_dac.hex`` 8                candidate c in lines 128c to 128c + 127, in the format of ``dac.hex``
``counts.hex``    8                line counts and case constants, see below
================= ================ ==========================================================================

``counts.hex`` has the same lines in every case. A count is 0 where the case has no such file.

==== ===========================================================
line value
==== ===========================================================
0    lines of ``capture.hex``
1    words of ``record.hex``
2..5 words of ``replay_b0.hex`` to ``replay_b3.hex``
6    lines of ``dac.hex``
7    first candidate round R_MIN (apply only, else 0)
8    number of candidates (apply only, else 0)
==== ===========================================================

Record
------

Recording is enabled before the first capture line, so the stream starts at line 0 with sequence 0. The
stream is two full 1024-word banks and 512 words of a third bank, which reach the host only after
``REC_CTRL.enable`` is cleared (``REC_LAST_COUNT`` then reads 512).

Replay
------

A band's words are sent in file order, and the last word of the file carries ``rpl_axis_tlast``. Every
file holds whole blocks and at least two spare blocks beyond the samples that the compared outputs
consume, so the replay goes on after the last line of ``dac.hex`` until it is stopped or underruns.

Output k of band b is line 4k + b of ``dac.hex``, and slot round k holds the outputs k of the four bands.
An apply that takes effect at the start of round R leaves the outputs of round R unchanged, because the
new step and increment are first used to advance from round R to round R + 1. Candidate c holds rounds
R to R + 31 for R = R_MIN + c, and ``dac.hex`` of the apply case is the same replay without an apply.

The format case sets ``RPL_STATUS.format_error``. The workload and apply cases leave it clear.
"""


# signals

def band_signal(rng, length, tone_limit):
    tones = []
    for _ in range(rng.randint(2, 4)):
        tones.append((rng.uniform(-tone_limit, tone_limit), rng.uniform(0.2, 1.0), rng.uniform(0, 2 * math.pi)))
    weight = sum(amplitude for _, amplitude, _ in tones)

    # log2 envelope with knots every 50 samples, so whole blocks reach exponent 0 and full scale
    knots = [rng.uniform(3.2, 11.3) for _ in range(length // 50 + 2)]
    samples = []
    for n in range(length):
        position = n / 50
        k = int(position)
        level = 2 ** (knots[k] + (knots[k + 1] - knots[k]) * (position - k))
        value = sum(a * cmath.exp(1j * (2 * math.pi * f * n + p)) for f, a, p in tones) / weight
        value = level * (0.95 * value + 0.05 * complex(rng.gauss(0, 1), rng.gauss(0, 1)))
        samples.append((model.saturate(round(value.real), 12), model.saturate(round(value.imag), 12)))
    return samples


def encode_stream(samples, band):
    words = []
    for k in range(len(samples) // model.BLOCK_SAMPLES):
        block = samples[k * model.BLOCK_SAMPLES:(k + 1) * model.BLOCK_SAMPLES]
        words += model.encode_block(block, band, k)
    return words


def stream_exponents(words):
    return {words[w] & 0xF for w in range(0, len(words), model.BLOCK_WORDS)}


def lowpass_coefficients(taps, cutoff=0.42):
    center = taps / 2
    half_width = taps / 2 + 1
    table = []
    for p in range(model.PHASES):
        fraction = (p + 0.5) / model.PHASES
        ideal = []
        for t in range(taps):
            distance = center - t - fraction
            x = 2 * cutoff * distance
            sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
            window = math.cos(math.pi * distance / (2 * half_width)) ** 2
            ideal.append(sinc * window)
        scale = 2048 / sum(ideal)
        row = [round(v * scale) for v in ideal]

        # force the dc gain to exactly 2048 on the largest tap
        largest = max(range(taps), key=lambda t: abs(row[t]))
        row[largest] += 2048 - sum(row)
        assert all(-2048 <= v <= 2047 for v in row)
        table.append(row)
    return table


def blocks_for(samples):
    return -(-samples // model.BLOCK_SAMPLES) + SPARE_BLOCKS


# files

def write_hex(path, values, digits, generator):
    mask = (1 << (4 * digits)) - 1
    lines = [f"// {generator}"] + [f"{v & mask:0{digits}x}" for v in values]
    path.write_text("\n".join(lines) + "\n")


def dac_word(band, i, q):
    return (band << 28) | ((i & 0x3FFF) << 14) | (q & 0x3FFF)


def write_common(folder, generator, taps, coef, config, streams, dac):
    write_hex(folder / "coef.hex", [coef[p][t] if t < len(coef[p]) else 0 for p in range(model.PHASES) for t in range(model.MAX_TAPS)], 3, generator)
    config_values = []
    for step, phase, increment, nco_phase in config:
        config_values += [step, phase, increment, nco_phase]
    lines = [f"// {generator}"]
    for index, value in enumerate(config_values):
        digits = (11, 10, 8, 8)[index % 4]
        lines.append(f"{value:0{digits}x}")
    (folder / "config.hex").write_text("\n".join(lines) + "\n")
    for band in range(model.BANDS):
        write_hex(folder / f"replay_b{band}.hex", streams[band], 16, generator)
    write_hex(folder / "dac.hex", [dac_word(*out) for out in model.dac_format(dac)], 8, generator)


def write_counts(folder, generator, values):
    write_hex(folder / "counts.hex", values, 8, generator)


# cases

def workload_case(folder, generator, taps, rng):
    capture_signals = [band_signal(rng, CAPTURE_ROUNDS * model.BLOCK_SAMPLES, 0.3) for _ in range(model.BANDS)]
    capture = []
    for n in range(CAPTURE_ROUNDS * model.BLOCK_SAMPLES):
        for band in range(model.BANDS):
            i, q = capture_signals[band][n]
            capture.append((1, band, i, q))
    words = model.record(capture)
    assert len(words) == CAPTURE_ROUNDS * 4 * model.BLOCK_WORDS
    assert stream_exponents(words) == set(range(7))

    coef = lowpass_coefficients(taps)
    config = [
        (step_value(1.0), 0, increment_value(4.1e3), 0),
        (step_value(1.0 + 1e-3), 0x5A3C_1E0F_27, increment_value(1.25e6), 0x4000_0000),
        (step_value(1.0 - 5e-4), 0xF0_0000_0123, increment_value(-3.3e6), 0x9E37_79B9),
        (step_value(0.75), 0x80_0000_0000, increment_value(9.2e6), 0),
    ]
    streams = replay_streams(rng, taps, [[[c[0]] * REPLAY_OUTPUTS] for c in config], config)
    dac = model.replay(streams, coef, config, taps, REPLAY_OUTPUTS)

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "capture.hex", [(v << 26) | (b << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF) for v, b, i, q in capture], 7, generator)
    write_hex(folder / "record.hex", words, 16, generator)
    write_common(folder, generator, taps, coef, config, streams, dac)
    write_counts(folder, generator, [len(capture), len(words)] + [len(s) for s in streams] + [len(dac), 0, 0])
    return coef, streams


def replay_streams(rng, taps, step_schedules, config):
    streams = []
    for band in range(model.BANDS):
        needed = max(model.samples_needed(taps, config[band][1], schedule, len(schedule)) for schedule in step_schedules[band])
        samples = band_signal(rng, blocks_for(needed) * model.BLOCK_SAMPLES, 0.2)
        words = encode_stream(samples, band)
        assert len(words) > 512
        streams.append(words)
    return streams


def apply_case(folder, generator, taps, rng, coef):
    config = [
        (step_value(1.0) - (1 << 20), (415 << 20) + (1 << 19), increment_value(2.0e3), 0x1234_5678),
        (step_value(1.0 + 2e-4), 0x33_0000_0000, increment_value(1.7e6), 0),
        (step_value(1.0 - 1e-3), 0xC0_8000_0000, increment_value(-0.6e6), 0xC000_0000),
        (step_value(0.875), 0x10_0000_0000, increment_value(5.0e6), 0x2000_0000),
    ]
    new_steps = [step_value(1.0) + (1 << 20), step_value(1.0 + 2e-4), step_value(1.0 + 1e-3), config[3][0]]
    new_increments = [config[0][2], increment_value(-1.1e6), increment_value(-0.6e6), config[3][2]]

    schedules = []
    for band in range(model.BANDS):
        band_schedules = [[config[band][0]] * REPLAY_OUTPUTS]
        for start in range(APPLY_FIRST_ROUND, APPLY_FIRST_ROUND + APPLY_CANDIDATES):
            band_schedules.append([config[band][0]] * start + [new_steps[band]] * (REPLAY_OUTPUTS - start))
        schedules.append(band_schedules)
    streams = replay_streams(rng, taps, schedules, config)
    dac = model.replay(streams, coef, config, taps, REPLAY_OUTPUTS)

    candidates = []
    for start in range(APPLY_FIRST_ROUND, APPLY_FIRST_ROUND + APPLY_CANDIDATES):
        outputs = model.replay(streams, coef, config, taps, start + APPLY_WINDOW, apply=(start, new_steps, new_increments))
        window = outputs[4 * start:]
        assert window[:4] == dac[4 * start:4 * start + 4]
        candidates += window

    folder.mkdir(parents=True, exist_ok=True)
    write_common(folder, generator, taps, coef, config, streams, dac)
    apply_values = []
    for band in range(model.BANDS):
        apply_values += [new_steps[band], new_increments[band]]
    write_hex(folder / "apply.hex", apply_values, 11, generator)
    write_hex(folder / "apply_dac.hex", [dac_word(*out) for out in model.dac_format(candidates)], 8, generator)
    write_counts(folder, generator, [0, 0] + [len(s) for s in streams] + [len(dac), APPLY_FIRST_ROUND, APPLY_CANDIDATES])


def format_case(folder, generator, taps, rng):
    blocks = blocks_for(taps + FORMAT_OUTPUTS)

    # band 0 alternates legal and out-of-range exponents, with odd header fields on some blocks
    words = []
    for k in range(blocks):
        exponent = 7 + (k // 2) % 9 if k % 2 else (k // 2) % 7
        mantissas = [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(model.BLOCK_SAMPLES)]
        mantissas[0] = (-32, 31)
        mantissas[1] = (31, -32)
        mantissas[2] = (1, -1)
        mantissas[3] = (0, 0)
        band_field = (k // 5) % 4 if k % 5 == 4 else 0
        sequence = (k * 37) % 1024 if k % 7 == 6 else k
        words += model.pack_block(model.make_header(sequence, band_field, exponent), mantissas)
    streams = [words]
    for band in range(1, model.BANDS):
        streams.append(encode_stream(band_signal(rng, blocks * model.BLOCK_SAMPLES, 0.2), band))
    assert stream_exponents(words) == set(range(16))

    # a -2048 single tap negates exactly, so sat12 values stay visible after the rotator
    coef = [[-2048] + [0] * (taps - 1) for _ in range(model.PHASES)]
    config = [
        (step_value(1.0), 0, 0, 0),
        (step_value(1.0), 0, 0, 0x2000_0000),
        (step_value(1.0), 0, increment_value(0.8e6), 0),
        (step_value(1.0), 0, 0, 0x4000_0000),
    ]
    dac = model.replay(streams, coef, config, taps, FORMAT_OUTPUTS)

    folder.mkdir(parents=True, exist_ok=True)
    write_common(folder, generator, taps, coef, config, streams, dac)
    write_counts(folder, generator, [0, 0] + [len(s) for s in streams] + [len(dac), 0, 0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4, choices=range(model.MIN_TAPS, model.MAX_TAPS + 1))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()

    generator = f"generated by model/gen_cases.py --taps {args.taps}, do not edit"
    rng = random.Random(SEED)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "README.rst").write_text(README.replace("{generator}", generator))
    coef, _ = workload_case(args.out / "workload", generator, args.taps, rng)
    apply_case(args.out / "apply", generator, args.taps, rng, coef)
    format_case(args.out / "format", generator, args.taps, rng)


if __name__ == "__main__":
    main()
