#!/usr/bin/env python3
"""Reference model self-check."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import azores_mv_model as mv

mismatches = []


def expect(label, got, wanted):
    if got != wanted:
        mismatches.append(label)
        print(f"  MISMATCH {label}: got {got!r}, expected {wanted!r}")


# Stimulus helpers

def flat_line(y, cb, cr, beats=360):
    return [mv.pack_beat(cb, y, cr, y)] * beats


def ramp_line(y_of, cb_of, cr_of, beats):
    return [mv.pack_beat(cb_of(b), y_of(2 * b), cr_of(b), y_of(2 * b + 1)) for b in range(beats)]


def single_tap(taps, tap):
    return [[256 if k == tap else 0 for k in range(taps)] for _ in range(8)]


def byte_of(word, i):
    return (word >> (8 * i)) & 0xFF


def write_single_tap(model, luma_tap, chroma_tap):
    for ph in range(8):
        for k in range(model.luma_taps):
            model.write(mv.LUMA_COEF + 8 * ph + k, 256 if k == luma_tap else 0)
        for k in range(3):
            model.write(mv.CHROMA_COEF + 4 * ph + k, 256 if k == chroma_tap else 0)


def flat_tile(y, cb, cr):
    luma_word = int.from_bytes(bytes([y] * 8), "little")
    chroma_word = int.from_bytes(bytes([cb, cr] * 4), "little")
    return [luma_word] * 648 + [chroma_word] * 324


# Cases

def case_registers():
    model = mv.Model()
    expect("ID", model.read(mv.ID), 0x415A4D56)
    expect("LINE_BEATS default", model.read(mv.LINE_BEATS), 360)
    expect("VINC[11] default", model.read(mv.VINC + 11), 0x001D003A)
    expect("TILE[7] default", model.read(mv.TILE + 7), 7)
    expect("OVERLAY default", model.read(mv.OVERLAY), 0x00081002)
    expect("LUMA_COEF[1][2] default", model.read(mv.LUMA_COEF + 8 + 2), 224)
    expect("LUMA_COEF[1][3] default", model.read(mv.LUMA_COEF + 8 + 3), 32)
    expect("CHROMA_COEF[7][2] default", model.read(mv.CHROMA_COEF + 28 + 2), 224)

    # Write masks and read-only registers
    model.write(mv.ID, 0)
    expect("ID after write", model.read(mv.ID), 0x415A4D56)
    model.write(mv.LINE_BEATS, 0xFFFFFFFF)
    expect("LINE_BEATS mask", model.read(mv.LINE_BEATS), 0x1FF)
    model.write(mv.OVERLAY, 0xFFFFFFFF)
    expect("OVERLAY mask", model.read(mv.OVERLAY), 0x001F1F07)
    model.write(0x005, 0x1234)
    expect("unlisted address", model.read(0x005), 0)
    model.write(mv.FLOW_STATUS, 3)
    expect("FLOW_STATUS write ignored", model.read(mv.FLOW_STATUS), 0)

    # Signed coefficients and unimplemented taps
    model.write(mv.LUMA_COEF + 8 * 3 + 0, -3)
    expect("coefficient sign extension", model.read(mv.LUMA_COEF + 8 * 3 + 0), 0xFFFFFFFD)
    model.write(mv.LUMA_COEF + 8 * 3 + 6, 100)
    expect("tap 6 of 6 not implemented", model.read(mv.LUMA_COEF + 8 * 3 + 6), 0)
    model.write(mv.CHROMA_COEF + 3, 100)
    expect("chroma tap 3 not implemented", model.read(mv.CHROMA_COEF + 3), 0)
    eight = mv.Model(luma_taps=8)
    expect("8 taps, D = 3", eight.read(mv.LUMA_COEF + 8 * 2 + 3), 192)
    eight.write(mv.LUMA_COEF + 7, 511)
    expect("tap 7 of 8", eight.read(mv.LUMA_COEF + 7), 511)
    four = mv.Model(luma_taps=4)
    expect("4 taps, D = 1", four.read(mv.LUMA_COEF + 8 * 2 + 2), 64)

    # Clear STATUS by writing 1
    model.burst(13, True, 0, [0])
    model.burst(0, True, 0, [0] * 10)
    expect("BAD_FLOW and SHORT_LINE", model.read(mv.STATUS), 0x5)
    model.write(mv.STATUS, 0x1)
    expect("STATUS after RW1C", model.read(mv.STATUS), 0x4)

    # Hand tiles over
    model.show(4, flat_tile(0, 0, 0))
    expect("FLOW_STATUS after first show", model.read(mv.FLOW_STATUS + 4), 0x3)
    model.show(4, flat_tile(0, 0, 0))
    expect("FLOW_STATUS after second show", model.read(mv.FLOW_STATUS + 4), 0x1)

    # Return to defaults on a core reset
    model.core_reset()
    expect("STATUS after reset", model.read(mv.STATUS), 0)
    expect("OVERLAY after reset", model.read(mv.OVERLAY), 0x00081002)
    expect("coefficient after reset", model.read(mv.LUMA_COEF + 8 * 3 + 0), 0)
    expect("FLOW_STATUS after reset", model.read(mv.FLOW_STATUS + 4), 0)


def case_flat_grey():
    model = mv.Model()
    line = flat_line(512, 512, 512)

    # 54 rows at 58/256 and 27 rows at 29/256 both need 239 lines
    for count in range(238):
        model.burst(2, count == 0, 0, line)
    expect("no tile after 238 lines", len(model.tiles[2]), 0)
    model.burst(2, False, 0, line)
    expect("tile after 239 lines", len(model.tiles[2]), 1)
    model.burst(2, False, 0, line)
    expect("line after completion dropped", len(model.tiles[2]), 1)

    tile = model.tiles[2][0]
    expect("frame index", tile.frame, 0)
    expect("flat tile of 128", tile.words, flat_tile(128, 128, 128))
    expect("STATUS", model.status, 0)


def case_linear_ramp():
    line = ramp_line(lambda i: i, lambda b: b, lambda b: 359 - b, 360)
    luma, chroma = mv.filter_line(line, 0x780, 0x340, mv.default_luma_coef(6),
                                  mv.default_chroma_coef(), 6, 360)

    # P = 832 + 1920 x, linear interpolation between Y[n] and Y[n+1]
    expect("luma[0] P=832 n=3 ph=2", luma[0], 3)
    expect("luma[1] P=2752 n=10 ph=6", luma[1], 11)
    expect("luma[2] P=4672 n=18 ph=2", luma[2], 18)
    expect("luma[95] P=183232 n=715 ph=6", luma[95], 716)

    # Pc = P(2j) >> 1 with Cb[b] = b and Cr[b] = 359 - b
    expect("Cb[0] Pc=416 m=1 phc=5", chroma[0], 2)
    expect("Cr[0] Pc=416 m=1 phc=5", chroma[1], 357)
    expect("Cb[47] Pc=90656 m=354 phc=1", chroma[94], 354)
    expect("Cr[47] Pc=90656 m=354 phc=1", chroma[95], 5)

    # Check every position against the rounded interpolation
    for x in range(96):
        position = 0x340 + 0x780 * x
        if luma[x] != ((position >> 5) + 4) >> 3:
            expect(f"luma[{x}] rounded interpolation", luma[x], ((position >> 5) + 4) >> 3)
            break


def case_row_split():
    expect("weights without close", mv.line_weights(47, 101), (101, 0, False, 148))
    expect("weights of a closing line", mv.line_weights(249, 101), (7, 94, True, 94))
    expect("weights on the boundary", mv.line_weights(200, 56), (56, 0, True, 0))

    model = mv.Model()
    model.write(mv.VINC + 7, 0x1FF << 16 | 101)
    values = [1001, 200, 600, 301, 1023, 41] + [512] * 200

    # Luma needs 137 lines at 101/256, chroma 27 at 511/256 taken as 256/256
    for count in range(137):
        model.burst(7, count == 0, 0, flat_line(values[count], values[count], values[count]))
    expect("tile after 137 lines", len(model.tiles[7]), 1)
    words = model.tiles[7][0].words

    # Row 0: 1001 w101, 200 w101, 600 w54 gives 25275 + 5050 + 8100 = 38425
    expect("luma row 0", byte_of(words[0], 0), 150)
    # Row 1: 600 w47, 301 w101, 1023 w101, 41 w7 gives 7050 + 7600 + 25830 + 71 = 40551
    expect("luma row 1", byte_of(words[12], 0), 158)
    # Row 2: 41 w94, 512 w101, 512 w61 gives 963 + 12928 + 7808 = 21699
    expect("luma row 2", byte_of(words[24], 0), 85)
    expect("luma row 53", byte_of(words[12 * 53 + 11], 7), 128)
    expect("chroma row 0 from line 0", byte_of(words[648], 0), 250)
    expect("chroma row 1 from line 1", byte_of(words[660], 1), 50)


def case_rounding_and_saturation():
    expect("round_row(127)", mv.round_row(127), 0)
    expect("round_row(128)", mv.round_row(128), 1)
    expect("round_row(383)", mv.round_row(383), 1)
    expect("round_row(384)", mv.round_row(384), 2)
    expect("round_row(65407)", mv.round_row(65407), 255)
    expect("round_row(65408)", mv.round_row(65408), 255)
    expect("round_row(65535)", mv.round_row(65535), 255)

    # Gain of one half rounds half up
    half = [[128 if k == 2 else 0 for k in range(6)] for _ in range(8)]
    chroma_half = [[0, 128, 0] for _ in range(8)]
    for value, wanted in ((1, 1), (2, 1), (3, 2)):
        luma, chroma = mv.filter_line(flat_line(value, value, value, 8), 0x100, 0,
                                      half, chroma_half, 6, 8)
        expect(f"luma {value} at gain 1/2", luma[0], wanted)
        expect(f"chroma {value} at gain 1/2", chroma[1], wanted)

    # Saturate the filter at both ends
    high = [[511 if k == 2 else 0 for k in range(6)] for _ in range(8)]
    low = [[-256 if k == 2 else 0 for k in range(6)] for _ in range(8)]
    luma, _ = mv.filter_line(flat_line(600, 0, 0, 8), 0x100, 0, high, chroma_half, 6, 8)
    expect("luma above 1023", luma[5], 1023)
    luma, _ = mv.filter_line(flat_line(600, 0, 0, 8), 0x100, 0, low, chroma_half, 6, 8)
    expect("luma below 0", luma[5], 0)

    # Saturate a whole row: 1023 * 256 / 4 = 65472 rounds to 256
    model = mv.Model()
    model.write(mv.VINC + 0, 0x01FF01FF)
    for count in range(54):
        model.burst(0, count == 0, 0, flat_line(1023, 1023, 1023))
    expect("tile after 54 lines at VINC 511", len(model.tiles[0]), 1)
    expect("saturated tile", model.tiles[0][0].words, flat_tile(255, 255, 255))


def case_edge_clamps():
    line = ramp_line(lambda i: 100 + 10 * i, lambda b: 50 + 20 * b, lambda b: 60 + 20 * b, 8)
    chroma_first = [[256, 0, 0] for _ in range(8)]
    chroma_last = [[0, 0, 256] for _ in range(8)]

    # Left edge, tap 0 reads Y[n - 2] and C[m - 1]
    luma, chroma = mv.filter_line(line, 0x100, 0, single_tap(6, 0), chroma_first, 6, 8)
    expect("luma[0] Y[-2]", luma[0], 100)
    expect("luma[1] Y[-1]", luma[1], 100)
    expect("luma[2] Y[0]", luma[2], 100)
    expect("luma[3] Y[1]", luma[3], 110)
    expect("Cb[0] C[-1]", chroma[0], 50)
    expect("Cr[1] C[0]", chroma[3], 60)
    expect("Cb[2] C[1]", chroma[4], 70)

    # Right edge, tap 5 reads Y[n + 3] and C[m + 1]
    luma, chroma = mv.filter_line(line, 0x100, 0, single_tap(6, 5), chroma_last, 6, 8)
    expect("luma[11] Y[14]", luma[11], 240)
    expect("luma[12] Y[15]", luma[12], 250)
    expect("luma[95] Y[98]", luma[95], 250)
    expect("Cb[6] C[7]", chroma[12], 190)
    expect("Cr[7] C[8]", chroma[15], 200)
    expect("Cb[47] C[48]", chroma[94], 190)

    # Clamp the same way in the model
    model = mv.Model()
    model.write(mv.LINE_BEATS, 8)
    model.write(mv.HSTEP, 0x100)
    model.write(mv.HOFFSET, 0)
    write_single_tap(model, 5, 2)
    model.write(mv.VINC + 1, 256 << 16 | 256)
    for count in range(54):
        model.burst(1, count == 0, 0, line)
    words = model.tiles[1][0].words
    # 250 * 64 rounds to 63 and 190 * 64 to 48
    expect("model right edge luma", byte_of(words[11], 7), 63)
    expect("model right edge Cb", byte_of(words[648 + 11], 6), 48)
    expect("STATUS", model.status, 0)


def case_short_line():
    line = ramp_line(lambda i: 10 * (i + 1), lambda b: 0, lambda b: 0, 4)
    luma, _ = mv.filter_line(line, 0x780, 0x340, mv.default_luma_coef(6),
                             mv.default_chroma_coef(), 6, 360)

    # (40 * 192 + 50 * 64 + 128) >> 8 = 43, then Y[7] from x = 1 on
    expect("luma[0]", luma[0], 43)
    expect("luma[1] clamped", luma[1], 80)
    expect("luma[95] clamped", luma[95], 80)

    # Set SHORT_LINE for used lines only
    model = mv.Model()
    model.burst(3, False, 0, line)
    expect("no SHORT_LINE before in_sof", model.status, 0)
    model.burst(3, True, 1, line)
    expect("no SHORT_LINE for unselected field", model.status, 0)
    model.burst(3, False, 0, line)
    expect("SHORT_LINE", model.status, mv.SHORT_LINE)

    # Miss LINE_BEATS by one beat
    model.write(mv.STATUS, 0x1F)
    model.write(mv.LINE_BEATS, 5)
    model.burst(3, False, 0, line)
    expect("SHORT_LINE by one beat", model.status, mv.SHORT_LINE)


def case_long_line():
    line = ramp_line(lambda i: 100 + 10 * i, lambda b: 50 + 20 * b, lambda b: 60 + 20 * b, 8)
    long_line = line + flat_line(1023, 1023, 1023, 4)
    chroma_last = [[0, 0, 256] for _ in range(8)]

    # Drop the beats past LINE_BEATS
    luma, chroma = mv.filter_line(long_line, 0x100, 0, single_tap(6, 5), chroma_last, 6, 8)
    expect("luma[12] Y[15]", luma[12], 250)
    expect("luma[95] Y[15]", luma[95], 250)
    expect("Cb[47] C[7]", chroma[94], 190)
    expect("long equals truncated",
           (luma, chroma),
           mv.filter_line(line, 0x100, 0, single_tap(6, 5), chroma_last, 6, 8))

    # LINE_BEATS of 0 counts as 1
    luma, _ = mv.filter_line(line, 0x100, 0, single_tap(6, 5), chroma_last, 6, 0)
    expect("LINE_BEATS 0 keeps Y[1]", luma[40], 110)

    model = mv.Model()
    model.write(mv.LINE_BEATS, 8)
    model.burst(6, True, 0, long_line)
    expect("LONG_LINE", model.status, mv.LONG_LINE)
    model.write(mv.STATUS, 0x1F)
    model.burst(6, False, 0, line)
    expect("exact length", model.status, 0)
    model.write(mv.LINE_BEATS, 0)
    model.burst(6, False, 0, line[:1])
    expect("one beat at LINE_BEATS 0", model.status, 0)


def case_chroma_interleave():
    luma, chroma = mv.filter_line(flat_line(512, 100, 900, 360), 0x780, 0x340,
                                  mv.default_luma_coef(6), mv.default_chroma_coef(), 6, 360)
    expect("Cb at even x, Cr at odd x", chroma[:4], [100, 900, 100, 900])

    model = mv.Model()
    model.write(mv.VINC + 9, 256 << 16 | 256)
    for count in range(54):
        model.burst(9, count == 0, 0, flat_line(512, 100, 900))
    words = model.tiles[9][0].words

    # 100 * 64 rounds to 25 (0x19) and 900 * 64 to 225 (0xE1)
    expect("luma word", words[0], 0x8080808080808080)
    expect("chroma word", words[648], 0xE119E119E119E119)
    expect("last chroma word", words[971], 0xE119E119E119E119)


def case_overlay_blend():
    tile = flat_tile(200, 50, 150)
    shown = [tile] * 12
    shown[2] = None

    model = mv.Model()
    model.write(mv.TILE + 0, 0x20)
    model.write(mv.TILE + 3, 12)
    words = model.mosaic(shown)
    expect("mosaic size", len(words), 31104)

    # Y (200 * 8 + 81 * 8 + 8) >> 4 = 141, Cb 70, Cr 195
    expect("alarm pair", words[10 * 192 + 10], 0x8DC38D46)
    expect("plain pair", words[10 * 192 + 48 + 10], 0xC896C832)
    expect("background for a missing tile", words[10 * 192 + 96 + 10], 0x10801080)
    expect("background for FLOW 12", words[10 * 192 + 144 + 10], 0x10801080)

    # ALARM_ALPHA above 16 counts as 16
    model.write(mv.OVERLAY, 0x00141002)
    words = model.mosaic(shown)
    expect("alarm at full alpha", words[10 * 192 + 10], 0x51F0515A)

    # Overlay the background too
    model.write(mv.TILE + 0, 0x22)
    words = model.mosaic(shown)
    expect("alarm over background", words[10 * 192 + 10], 0x51F0515A)

    # Show the recorded tiles by default
    model.core_reset()
    expect("background before show", model.mosaic()[0], 0x10801080)
    model.show(0, tile)
    expect("recorded tile", model.mosaic()[0], 0xC896C832)


def case_odd_border():
    tile = flat_tile(200, 50, 150)
    shown = [tile] * 12

    model = mv.Model()
    model.write(mv.TILE + 5, 0x10 | 5)
    model.write(mv.OVERLAY, 0x00081003)
    words = model.mosaic(shown)

    # Position 5 is tile row 1, column 1
    def pair(l, w):
        return words[(54 + l) * 192 + 48 + w]

    expect("w=0", pair(10, 0), 0xEB80EB80)
    expect("w=1 left pixel x=2 inside", pair(10, 1), 0xC880EB80)
    expect("w=2 outside", pair(10, 2), 0xC896C832)
    expect("w=45 outside", pair(10, 45), 0xC896C832)
    expect("w=46 right pixel x=93 inside", pair(10, 46), 0xEB96C832)
    expect("w=47", pair(10, 47), 0xEB80EB80)
    expect("line 2 inside", pair(2, 20), 0xEB80EB80)
    expect("line 3 outside", pair(3, 20), 0xC896C832)
    expect("line 50 outside", pair(50, 20), 0xC896C832)
    expect("line 51 inside", pair(51, 20), 0xEB80EB80)
    expect("neighbour without border", words[(54 + 10) * 192 + 96], 0xC896C832)

    # Blend at half alpha, 218, 89 and 139
    model.write(mv.OVERLAY, 0x00080803)
    words = model.mosaic(shown)
    expect("w=1 at alpha 8", pair(10, 1), 0xC88BDA59)


def case_frames():
    model = mv.Model()
    model.write(mv.VINC + 5, 256 << 16 | 256)
    model.write(mv.FLOW_CTRL + 5, 0x3)
    model.write(mv.FLOW_CTRL + 6, 0x0)
    grey = flat_line(512, 512, 512)

    # Use field 1 only and cut a frame
    model.burst(5, True, 0, grey)
    for count in range(53):
        model.burst(5, False, 1, grey)
    model.burst(5, True, 1, grey)
    expect("FRAME_CUT", model.status, mv.FRAME_CUT)
    for count in range(53):
        model.burst(5, False, 0, grey)
    expect("field 0 lines unused", len(model.tiles[5]), 0)
    for count in range(53):
        model.burst(5, False, 1, grey)
    expect("tile of frame 1", [tile.frame for tile in model.tiles[5]], [1])

    # Start a frame after a complete tile without FRAME_CUT
    model.write(mv.STATUS, 0x1F)
    model.burst(5, True, 1, grey)
    expect("no FRAME_CUT after a complete tile", model.status, 0)
    model.write(mv.STATUS, 0x1F)
    model.burst(5, True, 1, grey)
    expect("FRAME_CUT after one line", model.status, mv.FRAME_CUT)
    model.write(mv.STATUS, 0x1F)

    # Drop disabled flows
    model.burst(6, True, 0, grey[:3])
    expect("disabled flow", model.status, 0)
    model.burst(15, True, 0, grey[:3])
    expect("BAD_FLOW", model.status, mv.BAD_FLOW)

    # Keep counting frames across a core reset
    model.core_reset()
    model.write(mv.VINC + 5, 256 << 16 | 256)
    for count in range(54):
        model.burst(5, count == 0, 0, grey)
    expect("frame index after reset", [tile.frame for tile in model.tiles[5]], [1, 4])


CASES = [
    ("registers", case_registers),
    ("flat grey", case_flat_grey),
    ("linear ramp", case_linear_ramp),
    ("row split", case_row_split),
    ("rounding and saturation", case_rounding_and_saturation),
    ("edge clamps", case_edge_clamps),
    ("short line", case_short_line),
    ("long line", case_long_line),
    ("chroma interleave", case_chroma_interleave),
    ("overlay blend", case_overlay_blend),
    ("odd border", case_odd_border),
    ("frames", case_frames),
]


def main():
    failed = []
    for name, case in CASES:
        before = len(mismatches)
        try:
            case()
        except Exception as error:
            mismatches.append(f"{name}: {error!r}")
            print(f"  ERROR {error!r}")
        result = "PASS" if len(mismatches) == before else "FAIL"
        if result == "FAIL":
            failed.append(name)
        print(f"case {name}: {result}")

    print(f"{len(CASES) - len(failed)} of {len(CASES)} cases passed, {len(mismatches)} mismatches")
    if failed:
        print("MODEL CHECK FAIL")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
