import pytest

from model import codes
from model.lane import CodeNco, CodeSettings
from model.words import CODE_PHASE, L2C_GENERATOR

# First 10 C/A chips in octal, IS-GPS-200 table 3-Ia
CA_FIRST_CHIPS = {1: "1440", 2: "1620", 3: "1710", 4: "1744"}

# L2 CM and CL initial and end states in octal, IS-GPS-200 table 3-IIa
L2C_TABLE = {
    1: dict(cm_initial=0o742417664, cm_end=0o552566002, cl_initial=0o624145772, cl_end=0o267724236),
    2: dict(cm_initial=0o756014035, cm_end=0o034445034, cl_initial=0o506610362, cl_end=0o167516066),
    3: dict(cm_initial=0o002747144, cm_end=0o723443711, cl_initial=0o220360016, cl_end=0o771756405),
}
CL_LENGTH = codes.L2C_CM_LENGTH * codes.L2C_CL_PERIODS


# C/A

@pytest.mark.parametrize("prn", sorted(CA_FIRST_CHIPS))
def test_ca_first_chips(prn):
    assert codes.chips_to_octal(codes.ca_chips(prn, 10)) == CA_FIRST_CHIPS[prn]


@pytest.mark.parametrize("prn", range(1, 33))
def test_g2_state_from_taps_equals_delay(prn):
    assert codes.g2_state_from_taps(codes.CA_G2_TAPS[prn]) == codes.g2_state_from_delay(codes.CA_G2_DELAY[prn])


def test_g2_state_wrong_delay_differs():
    assert codes.g2_state_from_delay(codes.CA_G2_DELAY[1] + 1) != codes.g2_state_from_taps(codes.CA_G2_TAPS[1])


def test_ca_wrong_g2_feedback_breaks_tap_and_delay_agreement():
    wrong = (1, 2, 5, 7, 9)
    assert any(codes.g2_state_from_taps(codes.CA_G2_TAPS[prn], wrong)
               != codes.g2_state_from_delay(codes.CA_G2_DELAY[prn], wrong) for prn in range(1, 33))


def test_ca_wrong_g2_state_fails_known_answer():
    assert codes.chips_to_octal(codes.ca_chips(1, 10, g2=codes.g2_state(2))) != CA_FIRST_CHIPS[1]


def test_ca_period_and_balance():
    chips = codes.ca_chips(7, 2 * codes.CA_LENGTH)
    assert (chips[:codes.CA_LENGTH] == chips[codes.CA_LENGTH:]).all()
    assert int(chips[:codes.CA_LENGTH].sum()) == 512


def test_ca_chip_and_period_counts_wrap():
    settings = CodeSettings(code=0)
    g1, g2 = 0x3FF, codes.g2_state(1)
    for _ in range(codes.CA_LENGTH - 1):
        g1, g2 = codes.ca_step(g1, g2)
    generator = g1 | (g2 << 10)
    phase = CODE_PHASE.pack(chip_count=1022, period=19)
    nco = CodeNco(phase, generator, settings)
    nco.advance_chip()
    assert (nco.chip_count, nco.period, nco.half) == (0, 0, 0)
    assert (nco.first, nco.second) == (0x3FF, codes.g2_state(1))


# L2C

@pytest.mark.parametrize("prn", sorted(L2C_TABLE))
def test_l2c_table_form_cm_end_state(prn):
    row = L2C_TABLE[prn]
    end = codes.l2c_advance(row["cm_initial"], codes.L2C_CM_LENGTH - 1, codes.L2C_TABLE_FORM)
    assert end == row["cm_end"]


def test_l2c_table_form_cl_end_state():
    row = L2C_TABLE[1]
    assert codes.l2c_advance(row["cl_initial"], CL_LENGTH - 1, codes.L2C_TABLE_FORM) == row["cl_end"]


def test_l2c_table_form_wrong_tap_fails():
    wrong = codes.L2cStep("right", codes.L2C_TABLE_FORM.taps ^ (1 << 8))
    row = L2C_TABLE[1]
    assert codes.l2c_advance(row["cm_initial"], codes.L2C_CM_LENGTH - 1, wrong) != row["cm_end"]


def test_l2c_left_form_misses_cm_end_state():
    row = L2C_TABLE[1]
    assert codes.l2c_advance(row["cm_initial"], codes.L2C_CM_LENGTH - 1, codes.L2C_LEFT_FORM) != row["cm_end"]


def test_l2c_left_form_is_the_mirror_of_the_table_form():
    def reverse(value):
        return int(format(value, "027b")[::-1], 2)

    mirrored = codes.L2cStep("left", reverse(codes.L2C_TABLE_FORM.taps))
    row = L2C_TABLE[2]
    end = reverse(codes.l2c_advance(reverse(row["cm_initial"]), codes.L2C_CM_LENGTH - 1, mirrored))
    assert end == row["cm_end"]
    assert mirrored.taps != codes.L2C_LEFT_FORM.taps


@pytest.mark.parametrize("form", [codes.L2C_LEFT_FORM, codes.L2C_TABLE_FORM])
def test_l2c_cm_reload_and_half_toggle(form):
    row = L2C_TABLE[1]
    settings = CodeSettings(code=1, cm_initial=row["cm_initial"], cl_initial=row["cl_initial"])
    generator = L2C_GENERATOR.pack(cm=row["cm_initial"], cl=row["cl_initial"])
    nco = CodeNco(0, generator, settings, form)
    chips = []
    for _ in range(2 * codes.L2C_CM_LENGTH):
        chips.append(nco.chip())
        nco.advance_chip()
    assert (nco.chip_count, nco.period, nco.half) == (0, 1, 0)
    assert nco.first == row["cm_initial"]
    assert nco.second == codes.l2c_advance(row["cl_initial"], codes.L2C_CM_LENGTH, form)
    assert chips == list(codes.l2c_chips(row["cm_initial"], row["cl_initial"], len(chips), form))


def test_l2c_cl_reload_after_75_periods():
    row = L2C_TABLE[1]
    settings = CodeSettings(code=1, cm_initial=row["cm_initial"], cl_initial=row["cl_initial"])
    generator = L2C_GENERATOR.pack(cm=0o1234567, cl=0o7654321)
    phase = CODE_PHASE.pack(chip_count=codes.L2C_CM_LENGTH - 1, period=codes.L2C_CL_PERIODS - 1, half=1)
    nco = CodeNco(phase, generator, settings)
    nco.advance_chip()
    assert (nco.chip_count, nco.period, nco.half) == (0, 0, 0)
    assert (nco.first, nco.second) == (row["cm_initial"], row["cl_initial"])


def test_l2c_no_cl_reload_before_75_periods():
    row = L2C_TABLE[1]
    settings = CodeSettings(code=1, cm_initial=row["cm_initial"], cl_initial=row["cl_initial"])
    phase = CODE_PHASE.pack(chip_count=codes.L2C_CM_LENGTH - 1, period=codes.L2C_CL_PERIODS - 2, half=1)
    nco = CodeNco(phase, L2C_GENERATOR.pack(cm=1, cl=0o7654321), settings)
    nco.advance_chip()
    assert nco.period == codes.L2C_CL_PERIODS - 1
    assert nco.second != row["cl_initial"]


def test_l2c_loaded_count_above_range_wraps_without_reload():
    row = L2C_TABLE[2]
    settings = CodeSettings(code=1, cm_initial=row["cm_initial"], cl_initial=row["cl_initial"])
    cm, cl = 0o1234567, 0o7654321
    phase = CODE_PHASE.pack(chip_count=16380, period=5, half=1)
    nco = CodeNco(phase, L2C_GENERATOR.pack(cm=cm, cl=cl), settings)
    for _ in range(7):
        nco.advance_chip()
    assert (nco.chip_count, nco.period, nco.half) == (0, 5, 0)
    assert (nco.first, nco.second) == (codes.l2c_advance(cm, 4), codes.l2c_advance(cl, 4))
    assert CODE_PHASE.unpack(nco.phase_word())["chip_count"] == 0


def test_l2c_loaded_count_above_range_reloads_after_the_wrap():
    row = L2C_TABLE[3]
    settings = CodeSettings(code=1, cm_initial=row["cm_initial"], cl_initial=row["cl_initial"])
    cm, cl = 0o3141572, 0o2717261
    nco = CodeNco(CODE_PHASE.pack(chip_count=10232, period=74), L2C_GENERATOR.pack(cm=cm, cl=cl), settings)
    steps_to_reload = (1 << codes.CHIP_COUNT_BITS) - 10232 + codes.L2C_CM_LENGTH
    counts = []
    for _ in range(steps_to_reload - 1):
        nco.advance_chip()
        nco.advance_chip()
        counts.append(nco.chip_count)
    assert counts[:6] == [10233, 10234, 10235, 10236, 10237, 10238]
    assert counts[-1] == codes.L2C_CM_LENGTH - 1
    assert nco.period == 74
    assert nco.first == codes.l2c_advance(cm, steps_to_reload - 1)
    nco.advance_chip()
    nco.advance_chip()
    assert (nco.chip_count, nco.period, nco.half) == (0, 0, 0)
    assert (nco.first, nco.second) == (row["cm_initial"], row["cl_initial"])
