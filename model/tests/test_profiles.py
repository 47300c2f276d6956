import pathlib
import re

import pytest

from pronghorn import code

PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "pronghorn_pkg.sv"


def package_profiles(text):
    found = {}
    for match in re.finditer(r"localparam\s+profile_t\s+PROFILE_(\d)\s*=\s*'\{([^}]*)\}\s*;", text):
        found[int(match.group(1))] = [int(value) for value in match.group(2).split(",")]
    if sorted(found) != [0, 1, 2, 3]:
        raise ValueError(f"profiles found in the package: {sorted(found)}")
    return found


def profile_mismatches(text):
    package = package_profiles(text)
    return [number for number in range(4) if package[number] != code.PROFILES[number]]


def test_package_matches_model():
    assert profile_mismatches(PACKAGE.read_text()) == []


def test_package_check_fails_on_changed_value():
    text = PACKAGE.read_text().replace("PROFILE_1 = '{1, ", "PROFILE_1 = '{2, ", 1)
    assert profile_mismatches(text) == [1]


def test_package_check_fails_without_profiles():
    with pytest.raises(ValueError):
        package_profiles("package pronghorn_pkg;\nendpackage\n")


@pytest.mark.parametrize("profile", range(4))
def test_profile_rules(profile):
    code.check_profile(profile)


def test_profile_three_is_the_turnaround_profile():
    assert code.PROFILES[3] == [1, 2, 3, 4, 5, 6, 7, 8] + [8] * 10


@pytest.mark.parametrize("bad", [
    [1] * 17 + [9],
    [7] + [8] * 17,
    [1] * 9 + [3] * 9,
    [2] * 9 + [1] * 9,
    [6] * 4 + [8] * 14,
])
def test_profile_rules_reject(bad):
    with pytest.raises(ValueError):
        code.check_profile(bad)
