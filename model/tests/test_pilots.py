import numpy as np

from jiujiang_model import PILOT_PATTERN

FSW_COLUMNS = (1, 2, 4, 5)


def column(bit):
    return np.array([1 - 2 * row[bit] for row in PILOT_PATTERN])


def periodic_correlation(a, b):
    return [int(np.dot(a, np.roll(b, -shift))) for shift in range(len(a))]


def test_shape_and_fixed_bits():
    assert len(PILOT_PATTERN) == 15
    assert all(len(row) == 6 for row in PILOT_PATTERN)
    for bit in (0, 3):
        assert all(row[bit] == 1 for row in PILOT_PATTERN)


def test_frame_synchronization_words_are_m_sequences():
    for bit in FSW_COLUMNS:
        assert periodic_correlation(column(bit), column(bit)) == [15] + [-1] * 14


def test_column_pairs_are_negated_shifts():
    # the second column of each pair is the first one inverted and shifted by seven slots
    for first, second in ((1, 2), (4, 5)):
        correlation = periodic_correlation(column(first), column(second))
        assert correlation[7] == -15
        assert all(value == 1 for shift, value in enumerate(correlation) if shift != 7)


def test_summed_autocorrelation_of_the_four_columns():
    total = np.sum([periodic_correlation(column(bit), column(bit)) for bit in FSW_COLUMNS], axis=0)
    assert list(total) == [60] + [-4] * 14
