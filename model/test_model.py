import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import equalizer_model as eq


def run_constant(model, n, x, count):
    return [model.accept(n, *x) for _ in range(count)]


# NUMBER FORMATS


def test_update_sample_is_upper_three_bits():
    assert [eq.update_sample(x) for x in (511, 384, 128, 127, 0, -1, -128, -129, -512)] == [3, 3, 1, 0, 0, -1, -1,
                                                                                             -2, -4]


def test_booth_digits_cover_every_coefficient():
    for c in range(-512, 512):
        word = eq.booth_word(c)
        assert eq.booth_value(word) == c
        for i in range(5):
            digit = (word >> (3 * i)) & 7
            assert digit != 0b111
            assert digit in (0b000, 0b010, 0b001, 0b110, 0b101)


def test_booth_digits_of_one():
    assert eq.booth_word(256) == 0b010 << 12
    assert eq.booth_word(-1) == 0b110
    assert eq.booth_word(-512) == 0b101 << 12


def test_filter_coefficient_rounds_and_saturates():
    assert eq.filter_coefficient(1 << 22) == 256
    assert eq.filter_coefficient(8191) == 0
    assert eq.filter_coefficient(8192) == 1
    assert eq.filter_coefficient(-8192) == 0
    assert eq.filter_coefficient(-8193) == -1
    assert eq.filter_coefficient((1 << 23) - 1) == 511
    assert eq.filter_coefficient(-(1 << 23)) == -512


def test_output_of_main_tap_doubles_sample():
    model = eq.EqualizerModel()
    model.accept(0, 0, 0)
    outputs = run_constant(model, 0, (100, -100), 6)
    assert [y[:2] for y in outputs[:4]] == [(0, 0)] * 4
    assert outputs[4][:2] == (200, -200)


def test_equalize_rounds_half_up_and_saturates():
    assert eq.equalize(63) == 0
    assert eq.equalize(64) == 1
    assert eq.equalize(-64) == 0
    assert eq.equalize(-65) == -1
    assert eq.equalize(1 << 20) == 2047
    assert eq.equalize(-(1 << 20)) == -2048


# SLICER


def test_qam_field_mapping():
    assert [eq.qam_order(field) for field in range(8)] == [1, 1, 2, 3, 4, 5, 5, 5]


def test_levels_give_zero_error():
    for m in range(1, 6):
        for d in range(-(1 << m) + 1, 1 << m, 2):
            assert eq.slice_axis(d << (10 - m), m) == (d, 0)


def test_half_spacing_is_sixteen():
    # 16-QAM: levels at 256 and 768, boundary at 512
    assert eq.slice_axis(511, 2) == (1, -16)
    assert eq.slice_axis(512, 2) == (3, 16)
    assert eq.slice_axis(200, 2) == (1, 4)
    assert eq.slice_axis(800, 2) == (3, -2)
    # 1024-QAM: spacing 64, one error step per two output steps
    assert eq.slice_axis(33, 5) == (1, 0)
    assert eq.slice_axis(34, 5) == (1, -1)
    assert eq.slice_axis(-33, 5) == (-1, 1)


def test_decision_clips_and_error_saturates():
    assert eq.slice_axis(2047, 2) == (3, -32)
    assert eq.slice_axis(-2048, 2) == (-3, 31)
    assert eq.slice_axis(2047, 1) == (1, -32)
    assert eq.slice_axis(0, 1) == (1, 16)
    assert eq.slice_axis(-1, 1) == (-1, -16)


# CORRELATORS AND ENGINE


def test_correlation_uses_conjugate_sample():
    assert eq.correlation(1, 0, 0, 1) == (0, -1)
    assert eq.correlation(0, 1, 0, 1) == (1, 0)
    assert eq.correlation(-32, -32, -4, -4) == (256, 0)


def test_split_keeps_positive_remainder():
    assert eq.split(-100, 15) == (-1, 32668)
    assert eq.split(100, 12) == (0, 100)
    assert eq.split(-1, 0) == (-1, 0)
    remainder = 0
    total = 0
    for block in range(64):
        u, remainder = eq.split(remainder + (100 if block % 2 else -100), 12)
        total += u
    assert total == 0


def test_update_leakage_and_saturation():
    assert eq.update(1 << 22, 0, 1, 4) == (1 << 22) - (1 << 18)
    assert eq.update(-5, 0, 1, 1) == -2
    assert eq.update((1 << 23) - 10, 50, 1, 0) == (1 << 23) - 1
    assert eq.update(-(1 << 23) + 10, -50, 1, 0) == -(1 << 23)
    assert eq.update(1234, 99, 0, 3) == 1234


def test_new_set_is_used_from_symbol_64():
    model = eq.EqualizerModel()
    model.write(eq.control_address(0), eq.control_word(2, 1, 15, 1))
    model.accept(0, 0, 0)
    outputs = run_constant(model, 0, (128, 0), 66)
    assert outputs[63][0] == 256
    assert outputs[64][0] == 128
    assert model.coef_history[0][4][1][0] == (1 << 21) + model.transfers[0][0][2][4][0]


def test_block_zero_step_is_latched_at_its_second_symbol():
    model = eq.EqualizerModel()
    model.write(eq.control_address(1), eq.control_word(2, 1, 3, 0))
    model.accept(1, 400, 100)
    run_constant(model, 1, (400, 100), 2)
    model.write(eq.control_address(1), eq.control_word(2, 1, 9, 0))
    run_constant(model, 1, (400, 100), 40)
    assert model.transfers[1][0][1] == 3


def test_single_error_reaches_every_tap_with_its_sample():
    samples = [(128 * (1 + 2 * (k % 2)) * (1 if k // 3 % 2 == 0 else -1), -128) for k in range(-1, 40)]
    models = []
    for off_level in (False, True):
        model = eq.EqualizerModel()
        model.write(eq.control_address(2), eq.control_word(2, 1, 0, 0))
        for k, x in enumerate(samples, start=-1):
            model.accept(2, *((180, -128) if off_level and k == 20 else x))
        models.append(model)
    e_i = eq.slice_axis(360, 2)[1]
    assert e_i == -6
    for tap in range(eq.TAPS):
        x_i, x_q = (180, -128) if tap == 4 else samples[24 - tap + 1]
        expected = eq.correlation(e_i, 0, eq.update_sample(x_i), eq.update_sample(x_q))
        with_error = models[1].transfers[2][0][2][tap]
        without = models[0].transfers[2][0][2][tap]
        assert (with_error[0] - without[0], with_error[1] - without[1]) == expected


# MSE MONITOR


def test_mse_windows():
    model = eq.EqualizerModel()
    model.write(eq.mse_window_address(3), 1)
    model.accept(3, 0, 0)
    run_constant(model, 3, (100, 100), 8)
    # y(0..3) = 0 gives e = 16 per axis, then y = 200 gives e = 4
    assert model.mse_history[3] == [1024, 1024, 64, 64]
    assert model.read(eq.mse_address(3)) == 64


def test_mse_new_set_by_window_and_cleared_by_own_low_half():
    model = eq.EqualizerModel()
    model.write(eq.mse_window_address(3), 1)
    model.accept(3, 0, 0)
    model.accept(3, 100, 100)
    assert model.read(eq.STATUS) >> 12 == 0
    model.accept(3, 100, 100)
    assert model.read(eq.STATUS) >> 12 == 0b1000
    model.read(eq.mse_address(2))
    model.read(eq.mse_address(2) + 1)
    model.write(eq.STATUS, 0xFFFF)
    model.write(eq.mse_address(3), 0xFFFF)
    assert model.read(eq.STATUS) >> 12 == 0b1000
    model.read(eq.mse_address(3))
    assert model.read(eq.STATUS) >> 12 == 0


def test_mse_new_cleared_by_restart_and_reset():
    model = eq.EqualizerModel()
    for n in range(eq.CARRIERS):
        model.write(eq.mse_window_address(n), 0)
        model.accept(n, 0, 0)
        model.accept(n, 100, 100)
    assert model.read(eq.STATUS) >> 12 == 0b1111
    model.write(eq.RESTART, 0b0101)
    assert model.read(eq.STATUS) >> 12 == 0b1010
    model.reset()
    assert model.read(eq.STATUS) >> 12 == 0


# SAMPLE ACCEPTANCE


def test_acceptance_from_edge_320_and_spacing():
    port = eq.SamplePort()
    port.reset(1)
    assert not port.offer(319)
    assert port.offer(320)
    assert not port.offer(327)
    assert port.offer(328)
    assert not port.offer(330)
    assert port.offer(340)
    assert port.offer(348)


# REGISTER MAP


def test_reset_values_and_fields():
    model = eq.EqualizerModel()
    assert model.read(eq.ID) == 0xE422
    assert model.read(eq.STATUS) == 0
    assert model.read(eq.control_address(0)) == 0x0082
    assert model.read(eq.main_tap_address(3)) == 4
    assert model.read(eq.mse_window_address(2)) == 8
    model.write(eq.control_address(1), 0xFFFF)
    model.write(eq.main_tap_address(1), 0xFFFF)
    model.write(eq.mse_window_address(1), 0xFFFF)
    assert model.read(eq.control_address(1)) == 0x0FFF
    assert model.read(eq.main_tap_address(1)) == 0x1F
    assert model.read(eq.mse_window_address(1)) == 0xF
    assert model.read(0x003) == 0 and model.read(0x1FF) == 0


def test_coefficient_halves():
    model = eq.EqualizerModel()
    base = eq.coef_address(1, 4)
    assert [model.read(base + half) for half in range(4)] == [0, 0x0040, 0, 0]
    for half, data in enumerate((0x5678, 0xFF92, 0x0001, 0x0080)):
        model.write(base + half, data)
    assert model.master[1][4] == (eq.to_signed(0x925678, 24), eq.to_signed(0x800001, 24))
    assert [model.read(base + half) for half in range(4)] == [0x5678, 0xFF92, 0x0001, 0xFF80]


# RESETS


def test_main_tap_write_waiting_through_reset_serves_start_up():
    model = eq.EqualizerModel()
    model.write(eq.main_tap_address(2), 9)
    model.reset((eq.main_tap_address(2), 13))
    assert model.read(eq.main_tap_address(2)) == 13
    assert model.master[2][13] == (eq.ONE, 0) and model.master[2][4] == (0, 0)
    model.accept(2, 0, 0)
    outputs = run_constant(model, 2, (100, 50), 15)
    assert outputs[12][:2] == (0, 0) and outputs[13][:2] == (200, 100)


def test_write_acknowledged_across_reset_is_lost():
    model = eq.EqualizerModel()
    model.write(eq.mse_window_address(3), 5)
    model.reset()
    assert model.read(eq.mse_window_address(3)) == 8


def test_master_write_waiting_through_reset_follows_start_up():
    model = eq.EqualizerModel()
    model.reset((eq.coef_address(0, 4) + 3, 0x0001))
    assert model.master[0][4] == (0, 1 << 16)
    assert model.carriers[0].coefficients[4] == (256, 0)


def test_bank_flips_before_symbol_64():
    model = eq.EqualizerModel()
    model.accept(0, 0, 0)
    run_constant(model, 0, (128, 128), 63)
    assert model.read(eq.STATUS) >> 8 & 1 == 0
    run_constant(model, 0, (128, 128), 1)
    assert model.read(eq.STATUS) >> 8 & 1 == 1


def test_starved_block_keeps_bank_and_raises_overrun():
    model = eq.EqualizerModel()
    model.write(eq.control_address(1), eq.control_word(2, 1, 0, 0))
    model.starve(1, 1)
    model.accept(1, 0, 0)
    run_constant(model, 1, (128, 128), 96)
    status = model.read(eq.STATUS)
    assert status >> 9 & 1 == 1 and status >> 5 & 1 == 1
    run_constant(model, 1, (128, 128), 32)
    assert model.read(eq.STATUS) >> 9 & 1 == 0
    assert len(model.coef_history[1][0]) == 4      # start-up set and blocks 0, 2 and 3
    model.write(eq.STATUS, 0x0020)
    assert model.read(eq.STATUS) >> 4 & 15 == 0
