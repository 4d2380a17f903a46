#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables
import taikodrum_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_phase_sums():
    for table in (model.HY, model.HC):
        for index, rows in enumerate(table):
            taps = index + 3
            for row in rows:
                assert sum(row) == 2048
                assert all(value == 0 for value in row[taps:])
                assert all(-4096 <= value < 4096 for value in row)


def test_sine_table():
    assert len(model.SIN) == 1024
    assert model.SIN[0] == 0
    assert model.SIN[256] == 1023
    assert model.SIN[768] == -1023
    assert all(-1024 <= value < 1024 for value in model.SIN)


def test_package_is_current():
    package = ROOT / "rtl" / "taikodrum_tables_pkg.sv"
    assert package.read_text() == gen_tables.package_text()


def test_flat_grey_dc():
    grey = 128
    for raster_number in model.RASTERS:
        config = model.make_config({"RASTER": raster_number})
        raster = model.raster_of(config)
        words = model.pack_line([grey] * raster.pixels, [128] * raster.pixels)
        for taps in range(3, 7):
            samples = model.line_samples(config, "active", words, taps)
            luma = ((config["M00"] * grey + 512) >> 10) + config["OFF0"]
            expected = config["BLANK_LVL"] + luma
            first = 2 * raster.active_start + 8
            last = 2 * raster.active_start + raster.pixels * 8 // 3 - 8
            assert set(samples[first:last]) == {expected}


def test_pre_emphasis_saturates():
    quarter = 16
    assert model.pre_emphasis([200], quarter, 1000, 900) == [0]
    assert model.pre_emphasis([1000], quarter, 0, 0) == [1023]
    assert model.pre_emphasis([500, 500, 500], quarter, 500, 500) == [500, 500, 500]


def test_line_length_and_sync_edge():
    for raster_number, raster in model.RASTERS.items():
        config = model.make_config({"RASTER": raster_number})
        for kind in ("vsync", "blank"):
            words = model.expected_line(config, kind)
            assert len(words) == raster.line_cycles
        words = model.expected_active_line(config, "ramp", 0)
        assert len(words) == raster.line_cycles
        assert model.sync_edge(words, config) == 0


def test_stream_matches_lines():
    config = model.make_config()
    raster = model.raster_of(config)

    def active_words(line):
        return model.pack_line(*model.pattern_pixels("ramp", line, raster.pixels))

    first = raster.first_active - 2
    stream = model.frame_lines(config, active_words, 4, range(first, first + 4))
    assert stream[2] == model.expected_active_line(config, "ramp", 0)
    assert stream[3] == model.expected_active_line(config, "ramp", 1)
    assert stream[0] == model.expected_line(config, "blank")


def test_virus_swing():
    overrides = {"M10": 8191, "M20": -8192, "OFF1": -1004, "OFF2": 1004}
    config = model.make_config(overrides)
    _, u, v = model.colour_matrix(config, [16, 235], [128, 128], [128, 128])
    assert u == [-876, 876]
    assert v == [876, -876]


def test_packet_encoding():
    assert model.encode_packet(0x11, 16) == [0x00, 0xFF, 0xFF, 0x51, 0x11, 0x00, 0x10, 0x72]
    assert model.encode_packet(0x0A, -40 & 0xFFFF)[5:] == [0xFF, 0xD8, 0x32]


def test_receiver():
    raster = model.RASTERS[3]
    overrides = {"RASTER": 3, "M01": -300, "PE_GAIN": 20}
    packets = model.config_packets(overrides)
    bad = model.encode_packet(0x11, 5)
    bad[7] ^= 1
    luma, chroma = model.pattern_pixels("ramp", 0, raster.pixels)

    receiver = model.Receiver()
    stream = model.input_line(raster, 1, packets=packets + [bad])
    stream += model.input_line(raster, 0, luma, chroma)
    stream += model.input_line(raster, 1)
    for luma_byte, chroma_byte in stream:
        receiver.cycle(luma_byte, chroma_byte)

    committed, error = receiver.commits[0]
    assert committed == model.make_config(overrides)
    assert error == 1
    assert receiver.lines[0] == model.pack_line(luma, chroma)
    assert receiver.count == 1


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
