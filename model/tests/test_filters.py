# Known answers of the filters and tables

from model.deblock import EdgeField, filter_chroma, filter_luma, thresholds
from model.lmcs import derive_tables, inverse_map, piece_index, scale_residual
from model.picture import vpdu_scale
from model.stimulus import make_picture


def luma_lines(p_level, q_level):
    return [[p_level] * 8 + [q_level] * 8 for _ in range(4)]


def chroma_lines(p_level, q_level):
    return [[p_level] * 4 + [q_level] * 4 for _ in range(2)]


def test_thresholds(progress):
    progress("tC and beta at QP 32 and 37, and clipped indices")
    assert thresholds(32, 2, 0, 0) == (13, 104)
    assert thresholds(37, 1, 0, 0) == (17, 144)
    assert thresholds(63, 2, 6, 6) == (395, 352)
    assert thresholds(4, 1, -6, -6) == (0, 0)


def test_normal_filter_one_and_two_samples(progress):
    # delta = (9 * 10 - 3 * 10 + 8) >> 4 = 4, tC = 13
    progress("normal filter, 1/1 changes p0 and q0 only")
    lines = luma_lines(100, 110)
    assert filter_luma(lines, EdgeField(2, 1, 1, 32), 0, 0) == "normal1"
    assert lines[0][5:11] == [100, 100, 104, 106, 110, 110]

    # second samples: ((100 + 100 + 1) >> 1) - 100 + 4 >> 1 = 2, and -2 on the Q side
    progress("normal filter, 2/2 also changes p1 and q1")
    lines = luma_lines(100, 110)
    assert filter_luma(lines, EdgeField(2, 2, 2, 32), 0, 0) == "normal2"
    assert lines[3][5:11] == [100, 102, 104, 106, 108, 110]


def test_normal_filter_skips_a_large_step(progress):
    # tC is 3 at QP 18, bS 1, and delta = 608 >> 4 = 38 is not below 10 * tC
    progress("normal filter leaves a step of 100 at QP 18")
    lines = luma_lines(100, 200)
    assert filter_luma(lines, EdgeField(1, 1, 1, 18), 0, 0) == "normal1"
    assert lines == luma_lines(100, 200)


def test_no_filter_on_texture(progress):
    progress("second differences above beta switch the filter off")
    lines = luma_lines(100, 110)
    for line in lines:
        line[5] = 160
    assert filter_luma(lines, EdgeField(2, 3, 3, 32), 0, 0) == "none"
    assert lines[0][5] == 160 and lines[0][7] == 100


def test_strong_filter(progress):
    # p0' = (100 + 200 + 200 + 220 + 110 + 4) >> 3 = 104, p2' = 814 >> 3 = 101, q2' = 874 >> 3 = 109
    progress("strong filter on a step of 10")
    lines = luma_lines(100, 110)
    assert filter_luma(lines, EdgeField(2, 3, 3, 32), 0, 0) == "strong"
    assert lines[1][4:12] == [100, 101, 103, 104, 106, 108, 109, 110]


def test_long_filter_seven_seven(progress):
    # middle = (420 + 600 + 660 + 8) >> 4 = 105, p0' = (105 * 59 + 100 * 5 + 32) >> 6 = 105
    progress("long filter 7/7 on a step of 10")
    lines = luma_lines(100, 110)
    assert filter_luma(lines, EdgeField(2, 7, 7, 32), 0, 0) == "long"
    assert lines[2] == [100, 100, 101, 102, 103, 103, 104, 105, 105, 106, 107, 108, 108, 109, 110, 110]


def test_long_filter_at_ctu_row_boundary(progress):
    # P is taken as 3: middle = (220 + 300 + 300 + 200 + 660 + 8) >> 4 = 105, ref_p = 100
    progress("long filter 7/7 on a CTU row boundary filters P as length 3")
    lines = luma_lines(100, 110)
    assert filter_luma(lines, EdgeField(2, 7, 7, 32), 0, 0, ctu_boundary=True) == "long"
    assert lines[0] == [100, 100, 100, 100, 100, 101, 103, 104, 105, 106, 107, 108, 108, 109, 110, 110]


def test_chroma_filters(progress):
    # weak: delta = (80 + 500 - 520 + 4) >> 3 = 8
    progress("chroma weak filter, length 1")
    lines = chroma_lines(500, 520)
    assert filter_chroma(lines, 2, 0, 32, 0, 0) == "weak"
    assert lines[0] == [500, 500, 500, 508, 512, 520, 520, 520]

    progress("chroma bS 1 needs the large flag")
    lines = chroma_lines(500, 520)
    assert filter_chroma(lines, 1, 0, 32, 0, 0) == "off"
    assert lines == chroma_lines(500, 520)

    # p2' = 4024 >> 3 = 503, q1' = 4124 >> 3 = 515
    progress("chroma strong filter, length 3")
    lines = chroma_lines(500, 520)
    assert filter_chroma(lines, 2, 1, 32, 0, 0) == "strong"
    assert lines[1] == [500, 503, 505, 508, 513, 515, 518, 520]

    progress("chroma strong filter on a CTB boundary changes p0 only on the P side")
    lines = chroma_lines(500, 520)
    assert filter_chroma(lines, 1, 1, 32, 0, 0, ctb_boundary=True) == "strong"
    assert lines[0] == [500, 500, 500, 508, 513, 515, 518, 520]


def test_chroma_decision_from_two_lines(progress):
    progress("a second difference on line 1 of a chroma segment gives the weak filter")
    lines = chroma_lines(500, 520)
    lines[1][1:4] = [600, 500, 600]
    assert filter_chroma(lines, 2, 1, 32, 0, 0) == "weak"


def test_lmcs_tables(progress):
    progress("identity codewords give identity tables")
    tables = derive_tables([64] * 16, 0, 0, 15)
    assert tables.pivot == [64 * i for i in range(17)]
    assert tables.inv_scale == [2048] * 16 and tables.chroma_scale == [2048] * 16
    assert all(inverse_map(value, tables) == value for value in range(1024))

    # InvScaleCoeff = 64 * 2048 // 32 = 4096, ChromaScaleCoeff = 131072 // (32 + 3) = 3744
    progress("a narrow bin doubles the inverse slope")
    codewords = [64] * 16
    codewords[2] = 32
    tables = derive_tables(codewords, 3, 1, 14)
    assert tables.pivot[:5] == [0, 0, 64, 96, 160]
    assert tables.inv_scale[0] == 0 and tables.inv_scale[2] == 4096
    assert tables.chroma_scale[0] == 2048 and tables.chroma_scale[2] == 3744
    assert piece_index(10, tables) == 1
    assert inverse_map(86, tables) == 128 + ((4096 * 22 + 1024) >> 11)

    progress("a value above the last pivot of bins 1 to 14 takes piece 15")
    assert tables.pivot[15] == 864
    assert piece_index(1000, tables) == 15
    assert inverse_map(1000, tables) == 960


def test_piece_past_the_last_bin(progress):
    # bins 2 to 11 of 64 put LMCS_PIVOT[12] at 640
    progress("bins 2 to 11: 640 and above take piece 12, not 15")
    tables = derive_tables([64] * 16, 0, 2, 11)
    assert tables.pivot[12] == 640
    assert [piece_index(value, tables) for value in (0, 639, 640, 1023)] == [2, 11, 12, 12]
    assert inverse_map(700, tables) == 768

    # INV_SCALE[12] of 4096 adds (4096 * 60 + 1024) >> 11 = 120 at 700
    progress("the words of piece 12 apply past the last bin")
    tables.inv_scale[12], tables.inv_scale[15] = 4096, 1024
    tables.chroma_scale[12], tables.chroma_scale[15] = 3000, 1500
    assert inverse_map(700, tables) == 888

    progress("a VPDU whose neighbours average 700 takes CHROMA_SCALE[12]")
    picture = make_picture(128, 128, 18, tables=tables)
    picture.luma = [[700] * 128 for _ in range(128)]
    assert [vpdu_scale(picture, u, row) for u, row in ((0, 0), (1, 0), (0, 1), (1, 1))] == [
        2048, 3000, 3000, 3000]

    progress("the index stops at 15 when max_bin is 14 or 15")
    for max_bin in (14, 15):
        tables = derive_tables([60] * 16, 0, 0, max_bin)
        assert piece_index(1023, tables) == 15


def test_residual_scaling(progress):
    # (100 * 1472 + 1024) >> 11 = 72
    progress("residual scaling keeps the sign")
    assert scale_residual(-100, 1472) == -72
    assert scale_residual(100, 1472) == 72

    # the residual is clipped to -1024 first: (1024 * 16384 + 1024) >> 11 = 8192
    assert scale_residual(-32768, 16384) == -8192
