# Reference model self-checks

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import biebrza_model as M  # noqa: E402
import prototype  # noqa: E402
import timeline as T  # noqa: E402

TAPS = prototype.design()
TABLE = M.phase_table(TAPS)


def test_ber_lengths():
    assert M.ber_length(0) == [0]
    assert M.ber_length(127) == [127]
    assert M.ber_length(128) == [0x81, 128]
    assert M.ber_length(255) == [0x81, 255]
    assert M.ber_length(256) == [0x82, 1, 0]
    assert M.ber_length(468) == [0x82, 1, 0xD4]


def full_frame(noasdu, svid_len):
    svid = list(b"BIEBRZA_MU01_SRC/LLN0$SV$MSVCB0101"[:svid_len])
    asdus = [M.asdu(svid, n, 1, 2, [0] * 64) for n in range(noasdu)]
    return M.frame(M.mac_octets(0x010C, 0xCD04_0000), M.mac_octets(0, 0), 0x8000, 0x4000,
                   False, asdus)


def test_four_asdus_fill_127_words():
    octets, offsets = full_frame(4, 34)
    assert len(octets) == 505
    assert len(M.frame_words(octets)) == 127
    assert M.frame_words(octets)[-1] & 0x00FF_FFFF == 0
    assert octets[20:22] == M.be16(505 - 18)
    for offset in offsets:
        assert octets[offset - 2:offset] == [0x87, 0x40]


def test_asdu_length_follows_svid():
    for length in (1, 17, 34):
        octets, _ = M.asdu([0x41] * length, 0, 1, 0, [0] * 64)
        assert len(octets) == 83 + length
        assert octets[:2] == [0x30, 81 + length]


def test_smpcnt_wraps_at_half_second_and_pps():
    ptp = T.Ptp(5000, M.NS_PER_SECOND // 2 - 35_000)
    firings, restarts = T.grid(ptp, 0, 6000)
    counts = [M.smpcnt(k) for _, k in firings]
    assert restarts == []
    assert counts[:4] == [47997, 47998, 47999, 0]

    ptp = T.Ptp(5000, M.NS_PER_SECOND - 35_000)
    firings, _ = T.grid(ptp, 0, 6000)
    assert [M.smpcnt(k) for _, k in firings][:4] == [47997, 47998, 47999, 0]
    assert firings[3][1] == 5001 * M.INSTANTS_PER_SECOND
    assert 3 * ptp.at(firings[3][0]) >= M.instant_t3(firings[3][1]) > 3 * ptp.at(firings[3][0] - 1)


def test_step_restarts_grid():
    ptp = T.Ptp(5000, 0)
    ptp.set(3000, 5000, 500_000)
    ptp.set(6000, 5000, 4_000)
    firings, restarts = T.grid(ptp, 0, 9000)
    assert restarts == [3000, 6000]
    after = [k for c, k in firings if c >= 6000]
    assert after[0] == M.first_instant_at_or_after(5000 * M.NS_PER_SECOND + 4_000)


def test_coefficient_word_order():
    words = M.coefficient_words(TAPS)
    assert M.prototype_from_words(words) == TAPS
    assert words[0] & 0xFFFF == TAPS[0] & 0xFFFF
    assert words[0] >> 16 == TAPS[32] & 0xFFFF
    assert words[512] & 0xFFFF == TAPS[1] & 0xFFFF
    assert words[512 + 32] & 0xFFFF == TAPS[3] & 0xFFFF


def test_phases_sum_to_unit_gain():
    for p in range(M.PHASES + 1):
        assert sum(TABLE[p]) == 1 << 14
    assert TAPS == TAPS[::-1]


def test_dc_input_gives_gain_times_value():
    for value in (1000, -4_000_000, 8_388_607):
        for gain in (0x1_0000, 0x1_8000, 0xFF_0000):
            coefficients = M.interpolated_coefficients(TABLE, 7, 0)
            total = M.filter_sum(coefficients, [value] * M.TAPS)
            scaled, saturated = M.scale(total, M.signed(gain, 24), 0)
            assert scaled == (value * M.signed(gain, 24)) >> 16
            assert not saturated

    # Interpolation truncates every tap, so the gain is at most 64 steps low
    for weight in (1, 1000, 4095):
        total = sum(M.interpolated_coefficients(TABLE, 19, weight))
        assert (1 << 14) - 64 <= total <= 1 << 14


def test_saturation():
    assert M.scale(1 << 46, 0x7F_FFFF, 0) == (M.INT32_MAX, True)
    assert M.scale(-(1 << 46), 0x7F_FFFF, 0) == (M.INT32_MIN, True)
    assert M.scale(0, 0x1_0000, M.INT32_MAX) == (M.INT32_MAX, False)


def test_quality_words():
    assert M.failure_quality(False, False) == 0x041
    assert M.failure_quality(True, True) == 0xA41
    assert M.computed_quality(True, True, True, False) == 0x281
    assert M.computed_quality(False, True, False, False) == 0x203
    assert M.computed_quality(False, False, True, False) == 0x007
    assert M.computed_quality(False, False, False, True) == 0x800


def test_steering_reloads_and_clamps():
    steering = M.Steering()
    position, reloaded, _, _ = steering.fire(5 * M.ONE, 4, 10)
    assert reloaded and position == 5 * M.ONE
    assert steering.acc == 5 * M.ONE + M.NOMINAL

    # A late target drives the trim to its lower clamp
    target = steering.acc + M.ONE
    _, reloaded, _, error = steering.fire(target, 0, 0)
    assert not reloaded and error == -M.ONE
    assert steering.trim == M.STEP_MAX - M.NOMINAL

    # More than two samples off reloads
    _, reloaded, _, _ = steering.fire((steering.acc + 3 * M.ONE) % M.MODULUS, 4, 10)
    assert reloaded and steering.trim == 0 and steering.count == 0


def test_error_wraps_around_the_ring():
    assert M.wrap_error(79 * M.ONE) == -M.ONE
    assert M.wrap_error(-79 * M.ONE) == M.ONE
    assert M.wrap_error(40 * M.ONE) == -40 * M.ONE


def sine_run(frequency=50):
    """A nominal stream with a sine aligned to PPS, which falls at cycle 100,000."""
    run = T.Run("sine", 7000, M.NS_PER_SECOND - 100_000 * 40 // 3, 126_000)
    amplitude = 0.5 * (1 << 23)
    cycle = 300
    while cycle < run.end:
        t = (run.ptp.at(cycle) % M.NS_PER_SECOND) / M.NS_PER_SECOND
        for channel in range(8):
            shift = 2 * math.pi / 8 * channel
            run.add_word(0, cycle + channel, channel,
                         round(amplitude * math.sin(2 * math.pi * frequency * t - shift)))
        cycle += 600
    run.enable(0, 400, T.INFINITY, T.StreamConfig(noasdu=1, svid=b"SINE", svid_len=4))
    run.simulate(TAPS)
    return run, amplitude


def test_sine_crosses_zero_at_pps():
    run, amplitude = sine_run()
    instants = run.epochs[0][0].instants
    zero = next(i for i in instants if i.smpcnt == 0)
    assert zero.settled and not zero.reloaded
    values, qualities, _ = zero.results[0]
    assert qualities[0] == 0

    # Phase error below 0.01 degree, about 0.6 us at 50 Hz
    slope = 2 * math.pi * 50 * amplitude
    assert abs(values[0]) / slope < 0.6e-6
    assert values[2] < 0
    following = next(i for i in instants if i.smpcnt == 1)
    assert following.results[0][0][0] > 0


def test_incomplete_samples_pass_their_window():
    """Samples 100 to 119 lack channel 7; the stream recovers once its new run holds 64 samples."""
    run = T.Run("incomplete", 7000, 0, 130_000)
    cycle = 300
    number = 0
    while cycle < run.end:
        for channel in range(8):
            if channel < 7 or not 100 <= number < 120:
                run.add_word(0, cycle + 75 * channel, channel, 1000 * (channel + 1))
        cycle += 600
        number += 1
    run.enable(0, 290, T.INFINITY, T.StreamConfig(noasdu=1, svid=b"F", svid_len=1))
    run.simulate(TAPS)
    epoch = run.epochs[0][0]
    instants = [i for i in epoch.instants if i.target is not None]
    for index, record in enumerate(instants):
        newest, closing = run.issue_window(epoch, record)
        if not 80 <= newest < 200:
            continue
        quality = record.results[0][1][0]

        # Passed its window: published when sample n0 + 16 starts, long before
        # WAIT_LIMIT later instants have fired
        if 100 <= newest <= 104:
            assert record.outcomes == {"expired"} and quality & 0x0C3 == 0x041
            assert record.resolve[0] == closing == epoch.samples[newest + 16].cycle
            assert closing < instants[index + M.WAIT_LIMIT].cycle

        # Computed as old data until the run from sample 120 holds 64 samples
        elif 106 <= newest < 183:
            assert record.outcomes == {"computed"} and quality & 0x0C3 == 0x081
        elif newest >= 183:
            assert record.outcomes == {"computed"} and quality == 0
            assert 4000 - 4000 * 64 // (1 << 14) - 1 <= record.results[0][0][3] <= 4000


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print(f"{name}: passed")
