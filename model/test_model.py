"""Line codec self-test"""

import random
import sys

import granulite_model as gm


def expected_lengths(pixels, level, header):
    width = gm.pixel_width(level)
    widths = gm.channel_widths(level)
    values = [gm.split_pixel(p, level) for p in pixels]
    runs = 1 + sum(values[p] != values[p - 1] for p in range(1, 16))

    # delta widths per channel
    delta_sum = 0
    rice_sum = 0
    for c in range(3):
        signed = [gm.to_signed(values[p][c] - values[p - 1][c], widths[c]) for p in range(1, 16)]
        delta_sum += 15 * max(gm.signed_width(d) for d in signed)
        zigzags = [2 * d if d >= 0 else -2 * d - 1 for d in signed]
        rice_sum += min(15 * k + sum(z >> k for z in zigzags) for k in range(widths[c] + 1))

    return {
        gm.MODE_RAW: header + 16 * width,
        gm.MODE_RUN: header + runs * (4 + width),
        gm.MODE_DELTA: header + width + 9 + delta_sum,
        gm.MODE_RICE: header + width + 9 + 45 + rice_sum,
    }


def random_line(generator, style):
    if style == "noise":
        return [generator.randrange(1 << 16) for _ in range(16)]
    if style == "runs":
        colors = [generator.randrange(1 << 16) for _ in range(3)]
        return sorted(generator.choice(colors) for _ in range(16))
    if style == "flat":
        return [generator.randrange(1 << 16)] * 16
    start = [generator.randrange(32), generator.randrange(64), generator.randrange(32)]
    spread = 1 if style == "smooth" else 8
    line = []
    for p in range(16):
        if style == "outlier" and p == 9:
            start = [generator.randrange(32), generator.randrange(64), generator.randrange(32)]
        start = [(start[0] + generator.randint(-spread, spread)) % 32,
                 (start[1] + generator.randint(-spread, spread)) % 64,
                 (start[2] + generator.randint(-spread, spread)) % 32]
        line.append(gm.join_pixel(start, 0))
    return line


def check_line(pixels, level, truncated, counts):
    header = 4 if truncated else 2
    writer = gm.BitWriter()
    mode = gm.encode_line(pixels, level, truncated, writer)
    counts[mode] += 1

    # check length against the formulas
    lengths = expected_lengths(pixels, level, header)
    assert len(writer.bits) == lengths[mode], (mode, len(writer.bits), lengths)
    assert lengths[mode] == min(lengths.values())

    # check tie order
    for earlier in (gm.MODE_RUN, gm.MODE_DELTA, gm.MODE_RICE, gm.MODE_RAW):
        if earlier == mode:
            break
        assert lengths[earlier] > lengths[mode]

    # decode and compare
    reader = gm.BitReader(writer.bits)
    decoded, decoded_mode, decoded_level = gm.decode_line(reader, truncated)
    assert reader.position == len(writer.bits)
    assert decoded_mode == mode and decoded_level == level
    expected = [gm.join_pixel(gm.split_pixel(p, level), level) for p in pixels]
    assert decoded == expected, (pixels, level, mode)


def check_tiles(generator):
    for truncated in (False, True):
        for style in ("noise", "smooth", "outlier"):
            pixels = []
            for _ in range(16):
                pixels.extend(random_line(generator, style))
            bits, modes, levels = gm.encode_tile(pixels, truncated)
            decoded = gm.decode_tile(bits, truncated)
            expected = [gm.join_pixel(gm.split_pixel(p, levels[i // 16]), levels[i // 16]) for i, p in enumerate(pixels)]
            assert decoded == expected
            assert gm.chunks_for(len(bits)) <= (4 if truncated else 9)
            if truncated:
                for y in range(16):
                    assert gm.line_length(pixels[16 * y:16 * y + 16], levels[y], True) <= gm.LINE_BUDGET


def main():
    generator = random.Random(7)
    counts = [0, 0, 0, 0]
    styles = ("noise", "runs", "flat", "smooth", "wide", "outlier")
    for level in range(4):
        for truncated in (False, True):
            if level and not truncated:
                continue
            for style in styles:
                for _ in range(150):
                    check_line(random_line(generator, style), level, truncated, counts)
        print(f"level {level} done")
    print("modes", dict(zip(gm.MODE_NAMES, counts)))
    assert all(counts), "a line mode was never chosen"

    check_tiles(generator)
    print("tiles done")

    # check the deepest level fits the budget
    assert 4 + 16 * gm.pixel_width(3) == 116
    print("TEST PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("TEST FAIL", repr(error)[:400])
        sys.exit(1)
