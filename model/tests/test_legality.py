# Legality of edge parameters

import pytest

from model.deblock import EdgeField
from model.picture import IllegalStream, check_legality
from model.stimulus import COARSE, FINE, make_picture


@pytest.mark.parametrize("width, height, seed", [(128, 128, 11), (200, 72, 12), (256, 256, 13)])
def test_generated_pictures_are_legal(width, height, seed, progress):
    for style in (FINE, COARSE):
        progress(f"{width}x{height}, seed {seed}")
        check_legality(make_picture(width, height, seed, style))


def test_overlapping_vertical_edges_are_rejected(progress):
    # a 1/1 edge at x = 4 changes q0 = column 4, which the 3/3 edge at x = 8 reads as p3
    progress("1/1 at x = 4 beside 3/3 at x = 8")
    picture = make_picture(64, 8, 14)
    picture.left[1][1] = EdgeField(2, 1, 1, 30)
    picture.left[1][2] = EdgeField(2, 3, 3, 30)
    with pytest.raises(IllegalStream, match="vertical luma edges at 4 and 8 overlap"):
        check_legality(picture)


def test_overlapping_horizontal_edges_are_rejected(progress):
    # 7/7 at y = 32 changes rows 25 to 38, a 3/3 edge at y = 40 reads rows 36 to 43
    progress("7/7 at y = 32 above 3/3 at y = 40")
    picture = make_picture(64, 64, 15)
    for x_block in range(16):
        picture.top[8][x_block] = EdgeField(2, 7, 7, 30)
    picture.top[10][5] = EdgeField(1, 3, 3, 30)
    with pytest.raises(IllegalStream, match="horizontal luma edges at 32 and 40 overlap"):
        check_legality(picture)


def test_reading_outside_the_picture_is_rejected(progress):
    progress("length 7 on the P side of the edge at x = 4")
    picture = make_picture(64, 8, 16)
    picture.left[0][1] = EdgeField(2, 7, 3, 30)
    with pytest.raises(IllegalStream, match="reads outside the picture"):
        check_legality(picture)


def test_ignored_fields_are_not_checked(progress):
    progress("picture-boundary fields and chroma fields off the chroma grid")
    picture = make_picture(64, 64, 17)
    picture.left[3][0] = EdgeField(2, 7, 7, 30, 2, 2, 1, 30, 30)
    picture.top[0][3] = EdgeField(2, 7, 7, 30)
    picture.left[5][6] = picture.left[5][6]._replace(bs_cb=2, clarge=1)
    check_legality(picture)
