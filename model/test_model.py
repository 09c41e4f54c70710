import glob
import json
import os
import subprocess
import sys
import unittest

import numpy

import gen_cases
import msd
import stimulus

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)


def stream_words(samples):
    return [msd.pack_word(samples[16 * index:16 * index + 16])
            for index in range(len(samples) // 16)]


def model_case(name):
    for spec in gen_cases.load_specs(os.path.join(MODEL_DIR, "cases", "*.json")):
        if spec["name"] == name:
            return spec
    raise KeyError(name)


class CleanChannel(unittest.TestCase):

    def test_ideal_taps_decide_every_symbol_with_zero_gradient(self):
        for seed, t0, t1, shift in ((1, 32, 8, 2), (2, 32, -9, 0), (3, 24, 12, 5)):
            samples, symbols = stimulus.clean_stream(msd.BLOCK_SAMPLES, seed, t0, t1)
            tile = msd.run_tile(samples, 256, 0, t0, t1, shift)
            self.assertEqual(tile.filtered, samples)
            self.assertEqual(tile.decisions, symbols[32:544])
            self.assertEqual(tile.d31, symbols[31])
            self.assertEqual(tile.gradient, (0, 0))


class OverlapStore(unittest.TestCase):

    def test_second_write_replaces_first(self):
        store = msd.OverlapStore(16)
        first = int("f0" * 16, 16)
        second = int("0f" * 16, 16)
        store.write(3, 7, first)
        store.write(3, 7, second)
        self.assertEqual(store.read(3, 7), second)

    def test_unwritten_word_reads_as_error(self):
        with self.assertRaises(LookupError):
            msd.OverlapStore(16).read(0, 0)

    def test_slot_reuse_returns_each_block(self):
        for num_tiles in (12, 16):
            blocks = 2 * num_tiles + 4
            samples, _ = stimulus.rail_stream(512 * blocks + 64, 30 + num_tiles)
            splitter = msd.Splitter(num_tiles)
            for word in stream_words(samples):
                for block in splitter.push(word):
                    read = []
                    for value in splitter.read_block(block):
                        read.extend(msd.word_samples(value))
                    self.assertEqual(read, samples[512 * block:512 * block + 576],
                                     f"block {block} with {num_tiles} tiles")
            self.assertEqual(len(splitter.read_out), blocks)


class SharedWords(unittest.TestCase):

    def test_shared_word_is_in_both_blocks(self):
        blocks = 20
        samples, _ = stimulus.rail_stream(512 * blocks + 64, 41)
        words = stream_words(samples)
        splitter = msd.Splitter(16)
        read = {}
        for word in words:
            for block in splitter.push(word):
                read[block] = splitter.read_block(block)
        self.assertEqual(len(read), blocks)
        for block in range(1, blocks):
            for index in range(4):
                self.assertEqual(read[block][index], words[32 * block + index])
                self.assertEqual(read[block - 1][32 + index], words[32 * block + index])

    def test_shared_word_addresses(self):
        self.assertEqual(msd.word_targets(512), [(16, 0), (15, 32)])
        self.assertEqual(msd.block_location(16, 16), (0, 128))
        self.assertEqual(msd.block_location(15, 16), (15, 0))
        self.assertEqual(msd.word_targets(35), [(1, 3), (0, 35)])
        self.assertEqual(msd.word_targets(36), [(1, 4)])
        self.assertEqual(msd.word_targets(3), [(0, 3)])


class LoopStart(unittest.TestCase):

    def test_first_step_gives_four_paths(self):
        samples, _ = stimulus.rail_stream(msd.BLOCK_SAMPLES, 52, {"sigma": 6.0})
        ref = msd.references(32, 8)
        matrices = [msd.branch_metrics(z, ref, 2) for z in msd.whiten(samples, 256, 0)]
        steps = msd.survivor_steps(matrices)
        _n, metrics, histories = next(steps)
        newest = [history[-1] for history in histories]
        self.assertEqual(sorted(newest), [0, 1, 2, 3])
        for slot in range(4):
            self.assertEqual(histories[slot][:-1], (0,) * 31)
            self.assertEqual(metrics[slot], matrices[0][0][newest[slot]])
        self.assertEqual(metrics, sorted(metrics))

        _n, _metrics, histories = next(steps)
        self.assertEqual(len({history[-2:] for history in histories}), 4)

    def test_ranks_match_plain_sort(self):
        rng = numpy.random.default_rng(7)
        for _ in range(300):
            base = int(rng.integers(0, 4096))
            offsets = [int(rng.integers(0, 256)) for _ in range(4)]
            rows = [tuple(int(value) for value in rng.integers(0, 256, 4)) for _ in range(4)]
            histories = [tuple(int(value) for value in rng.integers(0, 4, 32)) for _ in range(4)]
            if rng.random() < 0.3:
                rows[1] = rows[0]
                offsets[1] = offsets[0]
            metrics = [(base + offset) % 4096 for offset in offsets]
            following = [[int(value) for value in rng.integers(0, 256, 4)] for _ in range(4)]
            new_metrics, new_histories, new_rows = msd.select_step(metrics, histories, rows, following)

            unwrapped = [offsets[c >> 2] + rows[c >> 2][c & 3] for c in range(16)]
            order = sorted(range(16), key=lambda c: (unwrapped[c], c))[:4]
            self.assertEqual(new_metrics, [(unwrapped[c] + base) % 4096 for c in order])
            self.assertEqual(new_histories, [histories[c >> 2][1:] + (c & 3,) for c in order])
            self.assertEqual(new_rows, [tuple(following[c & 3]) for c in order])


class GradientWidth(unittest.TestCase):

    def test_large_tap_error_needs_more_than_20_bits(self):
        spec = model_case("tile_tap_error")
        config = gen_cases.tile_configs(spec)[0]
        samples, _ = stimulus.rail_stream(512 * spec["blocks"] + 64, spec["seed"], spec["channel"])
        block = samples[:576]
        tile = msd.run_tile(block, config["h0"], config["h1"], config["t0"], config["t1"], config["shift"])

        y = numpy.array(block, dtype=numpy.int64)
        z = numpy.array(tile.filtered, dtype=numpy.int64)
        d = tile.symbols
        ref = numpy.array([tile.ref[d[n - 1]][d[n]] for n in range(32, 544)], dtype=numpy.int64)
        error = z[32:544] - ref
        expected = (int(numpy.sum(error * y[32:544])), int(numpy.sum(error * y[31:543])))
        self.assertEqual(tile.gradient, expected)
        self.assertGreaterEqual(max(abs(value) for value in tile.gradient), 1 << 19)

        files = gen_cases.tile_case(spec)
        for index, name in enumerate(("grad0", "grad1")):
            self.assertEqual(msd.to_signed(int(files[name][0], 16), 26), expected[index])


class TapUpdate(unittest.TestCase):

    def test_hand_computed_updates(self):
        lms = msd.TapUpdate((256, 0))
        for block in range(18):
            self.assertEqual(lms.taps_for_block(block), (256, 0))

        # 1000/16 = 62.5 and -300/16 = -18.75 round half up to 63 and -19
        self.assertEqual(lms.update(0, (1000, -300), 4, 0), (193, 19))
        # -24/16 = -1.5 rounds to -1 and 24/16 = 1.5 to 2
        self.assertEqual(lms.update(1, (-24, 24), 4, 0), (194, 17))
        self.assertEqual(lms.update(2, (5000, 5000), 4, 1), (194, 17))
        self.assertEqual(lms.sat_count, 0)
        self.assertEqual(lms.update(3, (-400, 600), 0, 0), (511, -512))
        self.assertEqual(lms.sat_count, 1)
        # 2^24 / 2^25 = 0.5 rounds up to 1, -0.5 to 0
        self.assertEqual(lms.update(4, (1 << 24, -(1 << 24)), 25, 0), (510, -512))
        self.assertEqual(lms.sat_count, 1)

        self.assertEqual(lms.taps_for_block(17), (256, 0))
        self.assertEqual(lms.taps_for_block(18), (193, 19))
        self.assertEqual(lms.taps_for_block(19), (194, 17))
        self.assertEqual(lms.taps_for_block(20), (194, 17))
        self.assertEqual(lms.taps_for_block(21), (511, -512))
        self.assertEqual(lms.taps_for_block(22), (510, -512))

    def test_top_runs_block_b_on_taps_of_block_b_minus_18(self):
        blocks = 30
        samples, _ = stimulus.rail_stream(512 * blocks + 64, 61, {"gain": 27.0})
        result = msd.run_top(stream_words(samples), [{"mu": 15}], 16)
        self.assertEqual(result.decided_blocks, blocks)
        taps = [(256, 0)]
        for block in range(blocks):
            g0, g1 = result.gradients[block]
            h0, h1 = taps[-1]
            taps.append((msd.sat10(h0 - ((g0 + (1 << 14)) >> 15)),
                         msd.sat10(h1 - ((g1 + (1 << 14)) >> 15))))
        for block in range(blocks):
            self.assertEqual(result.taps[block], taps[max(0, block - 17)])
        self.assertNotEqual(result.taps[-1], (256, 0))


class DetectorQuality(unittest.TestCase):

    def test_noisy_channel_has_low_symbol_error_rate(self):
        blocks = 6
        samples, symbols = stimulus.rail_stream(512 * blocks + 64, 71, {"sigma": 8.0})
        errors = 0
        for block in range(blocks):
            tile = msd.run_tile(samples[512 * block:512 * block + 576], 256, 0, 32, 8, 2)
            sent = symbols[512 * block + 32:512 * block + 544]
            errors += sum(1 for decided, truth in zip(tile.decisions, sent) if decided != truth)
        self.assertLess(errors / (512 * blocks), 2e-3)

    def test_top_decisions_follow_the_stream(self):
        blocks = 5
        samples, symbols = stimulus.rail_stream(512 * blocks + 64, 72, {"sigma": 4.0, "rail": "q"})
        result = msd.run_top(stream_words(samples), [{}], 16)
        decided = []
        for beat in result.beats:
            decided.extend((beat >> (2 * lane)) & 3 for lane in range(16))
        self.assertEqual(len(decided), 512 * blocks)
        errors = sum(1 for k, symbol in enumerate(decided) if symbol != symbols[32 + k])
        self.assertLess(errors, 3)


class Determinism(unittest.TestCase):

    def test_generator_repeats_for_a_seed(self):
        channel = {"sigma": 5.0, "rail": "q"}
        first = stimulus.rail_stream(2000, 81, channel)
        again = stimulus.rail_stream(2000, 81, channel)
        other = stimulus.rail_stream(2000, 82, channel)
        self.assertTrue(first == again, "one seed gave two streams")
        self.assertFalse(first[0] == other[0], "two seeds gave one stream")

    def test_cases_repeat(self):
        for name in ("tile_random_cfg", "top_smoke"):
            spec = model_case(name)
            write = gen_cases.tile_case if spec["level"] == "tile" else gen_cases.top_case
            self.assertTrue(write(spec) == write(spec), f"{name} differs between two runs")

    def test_checked_in_cases_are_current(self):
        command = [sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), "--check"]
        run = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)


class VectorFiles(unittest.TestCase):

    TILE_WIDTHS = {"blk_h0": 3, "blk_h1": 3, "blk_t0": 2, "blk_t1": 2, "blk_shift": 1,
                   "samples": 2, "dec": 1, "grad0": 7, "grad1": 7, "gap": 4}
    TOP_WIDTHS = {"words": 32, "dec": 8, "cfg": 16, "taps": 5, "sat": 4}

    def lines(self, folder, name):
        with open(os.path.join(folder, name + ".hex")) as handle:
            return handle.read().splitlines()

    def check_widths(self, folder, name, width, count):
        lines = self.lines(folder, name)
        self.assertEqual(len(lines), count, f"{folder} {name}")
        for line in lines:
            self.assertEqual(len(line), width, f"{folder} {name}")
            int(line, 16)

    def test_files_follow_the_contract(self):
        folders = sorted(glob.glob(os.path.join(REPO_DIR, "tests", "cases", "*")))
        self.assertTrue(folders)
        for folder in folders:
            with open(os.path.join(folder, "case.json")) as handle:
                spec = json.load(handle)
            self.assertEqual(spec["generated_by"], "model/gen_cases.py")
            counts = [int(line, 16) for line in self.lines(folder, "count")]
            for line in self.lines(folder, "count"):
                self.assertEqual(len(line), 8)
            if spec["level"] == "tile":
                blocks = counts[0]
                for name, width in self.TILE_WIDTHS.items():
                    per_block = {"samples": 576, "dec": 512}.get(name, 1)
                    self.check_widths(folder, name, width, per_block * blocks)
            else:
                words, beats, segments = counts
                blocks = beats // 32
                self.assertEqual(beats % 32, 0)
                self.check_widths(folder, "words", 32, words)
                self.check_widths(folder, "dec", 8, beats)
                self.check_widths(folder, "cfg", 16, segments)
                self.check_widths(folder, "taps", 5, blocks)
                self.check_widths(folder, "sat", 4, blocks)
                self.assertEqual(int(self.lines(folder, "cfg")[0], 16) >> 48, 0)


if __name__ == "__main__":
    unittest.main()
