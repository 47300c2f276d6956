import math

import pytest

from pronghorn import code, reliability


@pytest.mark.parametrize("profile", range(3))
def test_profile_meets_target_at_its_rate(profile):
    assert reliability.uber(profile, reliability.DESIGN_RBER[profile]) <= reliability.TARGET_UBER


@pytest.mark.parametrize("profile", range(3))
def test_no_lighter_profile_meets_target(profile):
    words, found = reliability.lightest(reliability.DESIGN_RBER[profile], code.redundancy_words(profile))
    assert words == code.redundancy_words(profile)
    assert code.strengths(profile) in found


def test_profile_three_limit():
    assert reliability.uber(3, 1.95e-4) <= reliability.TARGET_UBER
    assert reliability.uber(3, reliability.DESIGN_RBER[3]) > reliability.TARGET_UBER


def test_target_check_fails_on_weaker_profile():
    assert reliability.uber(0, reliability.DESIGN_RBER[2]) > reliability.TARGET_UBER


def test_binomial_tail_matches_exact_sum():
    bits, rate = 200, 0.01
    for errors in range(5):
        exact = 1 - sum(math.comb(bits, k) * rate ** k * (1 - rate) ** (bits - k) for k in range(errors + 1))
        assert reliability.binomial_tail(bits, rate, errors) == pytest.approx(exact, rel=1e-9)


def test_row_count_tail_matches_binomial():
    rate = 0.003
    for limit in range(4):
        exact = sum(math.comb(18, k) * rate ** k * (1 - rate) ** (18 - k) for k in range(limit + 1, 19))
        assert reliability.more_than([rate] * 18, limit) == pytest.approx(exact, rel=1e-9)
