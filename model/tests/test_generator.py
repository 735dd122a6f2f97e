import gen_cases
from jiujiang_model import (AGE_SEARCHER, END, NUM_ANTENNAS, REG_NCO_FREQ, REG_READ, REG_STATUS, REG_WRITE, Event,
                            fir_output, mix, pack_word)


def test_late_words_count_a_period_later_in_arrival_order():
    early = gen_cases.assignment(1, 0, 10, period=100, phase=30)
    late = gen_cases.assignment(2, 0, 20, period=100, phase=31)
    next_period = gen_cases.assignment(2, 0, 30, period=101, phase=4)
    moved = gen_cases.model_events([Event(None, REG_WRITE, REG_NCO_FREQ, 0, 5), early, late, next_period])
    assert [event.period for event in moved] == [None, 100, 101, 101]
    assert moved[1] is early
    assert moved[2].data == late.data and moved[3] is next_period


def chip_words(samples, nco_freq, shift_of):
    """Chip words straight from the plan's formulas, with the shift of every output sample."""
    mixed = ([], [])
    phase = 0
    for ant0_i, ant0_q, ant1_i, ant1_q in samples:
        mixed[0].append(mix(ant0_i, ant0_q, phase))
        mixed[1].append(mix(ant1_i, ant1_q, phase))
        phase = (phase + nco_freq) & 0xFFFFFFFF
    words = []
    for k in range(len(samples) // 8):
        chip = []
        for antenna in range(NUM_ANTENNAS):
            on_time = fir_output(mixed[antenna], 8 * k + 3, shift_of(8 * k + 3))
            late = fir_output(mixed[antenna], 8 * k + 7, shift_of(8 * k + 7))
            chip.append(pack_word(on_time + late))
        words.append(chip)
    return words


def test_ext_ctrl_steps_split_the_chip_between_its_samples():
    steps = [(4, 17), (9, 20)]
    segment = gen_cases.carrier_segment(gen_cases.full_scale_samples(5), 0x0B3A5F27, 18, ending=END,
                                        ext_steps=steps)
    result = gen_cases.run_with_steps(segment, 12, gen_cases.CARRIER_PERIODS)

    def shift_of(sample):
        return 18 if sample < 8 * 4 + 4 else 17 if sample < 8 * 9 + 4 else 20

    expected = chip_words(segment.samples, 0x0B3A5F27, shift_of)
    assert len(result.searcher) > 2 * 12
    for word in result.searcher:
        assert word.data == expected[word.period - AGE_SEARCHER][word.antenna]

    # the steps show: chip 4 keeps sample 0 and changes sample 1
    plain = chip_words(segment.samples, 0x0B3A5F27, lambda sample: 18)
    assert any(expected[4][a] >> 16 == plain[4][a] >> 16 and expected[4][a] != plain[4][a] for a in range(2))


def test_steps_must_stay_clear_of_other_events():
    segment = gen_cases.carrier_segment(gen_cases.tiny_samples(3, 1), 0, 0, ext_steps=[(20, 5)])
    segment.events.append(Event(19, REG_READ, REG_STATUS))
    try:
        gen_cases.run_with_steps(segment, 12, gen_cases.CARRIER_PERIODS)
    except SystemExit as error:
        assert "meets an EXT_CTRL step" in str(error)
    else:
        raise AssertionError("an event next to a step was taken")

