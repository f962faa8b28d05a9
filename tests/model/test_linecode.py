import pytest

from model.colour import in_rgb_cube, rgb_to_ycocg, ycocg_to_rgb
from model.linecode import (
    MAX_SIZE, median, next_q, prefix_ones, request_words, size_from_prefix,
    update_fullness, width,
)


def test_width():
    assert [width(v) for v in (0, -1, 1, -2, 2, 3, -4, 4, 255, -256)] == \
        [0, 1, 2, 2, 3, 3, 3, 4, 9, 9]


@pytest.mark.parametrize("predicted", range(11))
def test_prefix_round_trip(predicted):
    for size in range(11):
        assert size_from_prefix(prefix_ones(size, predicted), predicted) == size


def test_prefix_lengths():
    assert prefix_ones(3, 3) == 0
    assert prefix_ones(4, 3) == 2
    assert prefix_ones(2, 3) == 1
    assert prefix_ones(MAX_SIZE[0], 0) == 18


def test_median_edge_detector():
    assert median(10, 20, 10 + 20 - 5) == 20
    assert median(10, 20, 10 + 20 - 25) == 10
    assert median(10, 20, 10 + 20 - 15) == 15


def test_rate_control():
    assert next_q(-1) == 0
    assert next_q(0) == 0
    assert next_q(63) == 0
    assert next_q(64) == 1
    assert next_q(2047) == 7
    assert update_fullness(2000, 500, 22) == 2047
    assert update_fullness(-2000, 0, 200) == -2048
    assert update_fullness(10, 30, 22) == 18


def test_request_words():
    assert request_words(0, 0) == 2
    assert request_words(128, 0) == 0
    assert request_words(128, 1) == 1
    assert request_words(192, 64) == 0
    assert request_words(192, 65) == 1


def test_colour_round_trip():
    for rgb in ((0, 0, 0), (255, 255, 255), (255, 0, 0), (0, 255, 0), (0, 0, 255),
                (12, 200, 77), (254, 1, 128)):
        ycocg = rgb_to_ycocg(*rgb)
        assert 0 <= ycocg[0] <= 255
        assert in_rgb_cube(*ycocg)
        assert ycocg_to_rgb(*ycocg) == rgb


def test_colour_clamp():
    assert ycocg_to_rgb(255, 255, 255) == (255, 255, 1)
    assert not in_rgb_cube(255, 255, 255)
