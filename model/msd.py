BLOCK_SAMPLES = 576
OVERLAP = 32
DECIDED = 512
FIRST_DECIDED = 32
LAST_DECIDED = 543
WORD_LANES = 16
BLOCK_WORDS = 36
BLOCK_STRIDE_WORDS = 32
SHARED_WORDS = 4
HISTORY_DEPTH = 32
SLOTS = 4
LEVELS = 4
CANDIDATES = SLOTS * LEVELS
METRIC_MODULUS = 4096
INIT_METRICS = (0, 256, 256, 256)
GRADIENT_BITS = 26
TAP_LAG = 18
SLOT_WORDS = 128

DEFAULT_CONFIG = {
    "tap_init": [256, 0],
    "t0": 32,
    "t1": 8,
    "shift": 2,
    "mu": 16,
    "freeze": 0,
    "enable": 1,
}


# NUMBER FORMATS

def saturate(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return saturate(value, -128, 127)


def sat10(value):
    return saturate(value, -512, 511)


def sat255(value):
    return saturate(value, 0, 255)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def level(symbol):
    return 2 * symbol - 3


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def check_range(name, value, low, high):
    if not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is outside {low}..{high}")


# TILE DATAPATH

def references(t0, t1):
    """ref[p][a] for previous symbol p and current symbol a."""
    return [[sat8(t0 * level(a) + t1 * level(p)) for a in range(LEVELS)]
            for p in range(LEVELS)]


def whiten(samples, h0, h1):
    filtered = []
    previous = 0
    for sample in samples:
        filtered.append(sat8((h0 * sample + h1 * previous + 128) >> 8))
        previous = sample
    return filtered


def branch_metrics(z, ref, shift):
    """BM[p][a] of one filtered sample."""
    return [[sat255(rnd((z - ref[p][a]) ** 2, shift)) for a in range(LEVELS)]
            for p in range(LEVELS)]


def beats(sum_c, sum_d, c, d):
    difference = to_signed(sum_c - sum_d, 12)
    return difference < 0 or (difference == 0 and c < d)


def select_step(metrics, histories, rows, next_metrics):
    """One survivor-select update.

    metrics, histories and rows are the slot registers. next_metrics is the
    BM[p][a] matrix of the following sample. Returns the new registers.
    """
    sums = [(metrics[c >> 2] + rows[c >> 2][c & 3]) % METRIC_MODULUS
            for c in range(CANDIDATES)]
    ranks = []
    for c in range(CANDIDATES):
        rank = 0
        for d in range(CANDIDATES):
            if d != c and beats(sums[d], sums[c], d, c):
                rank += 1
        ranks.append(rank)
    if sorted(ranks) != list(range(CANDIDATES)):
        raise ArithmeticError(f"candidate ranks are not a permutation: {ranks}")

    new_metrics = [0] * SLOTS
    new_histories = [None] * SLOTS
    new_rows = [None] * SLOTS
    for c in range(CANDIDATES):
        slot = ranks[c]
        if slot >= SLOTS:
            continue
        parent = c >> 2
        symbol = c & 3
        new_metrics[slot] = sums[c]
        new_histories[slot] = histories[parent][1:] + (symbol,)
        new_rows[slot] = tuple(next_metrics[symbol])
    return new_metrics, new_histories, new_rows


def survivor_steps(matrices):
    """Yield (n, metrics, histories) after processing each sample n.

    matrices holds BM[p][a] for samples 0 to 575. Histories are tuples, oldest
    symbol first. Sample 575 is never processed.
    """
    metrics = list(INIT_METRICS)
    histories = [(0,) * HISTORY_DEPTH for _ in range(SLOTS)]
    rows = [tuple(matrices[0][0]) for _ in range(SLOTS)]
    for n in range(len(matrices) - 1):
        metrics, histories, rows = select_step(metrics, histories, rows, matrices[n + 1])
        yield n, metrics, histories


class TileResult:
    def __init__(self, filtered, symbols, gradient, ref):
        self.filtered = filtered
        self.symbols = symbols  # d[n] for n = 0..543
        self.gradient = gradient
        self.ref = ref

    @property
    def decisions(self):
        return self.symbols[FIRST_DECIDED:LAST_DECIDED + 1]

    @property
    def d31(self):
        return self.symbols[FIRST_DECIDED - 1]


def block_gradient(samples, filtered, symbols, ref):
    g0 = 0
    g1 = 0
    for n in range(FIRST_DECIDED, LAST_DECIDED + 1):
        error = filtered[n] - ref[symbols[n - 1]][symbols[n]]
        g0 += error * samples[n]
        g1 += error * samples[n - 1]
    limit = 1 << (GRADIENT_BITS - 1)
    for value in (g0, g1):
        if not -limit <= value < limit:
            raise ArithmeticError(f"gradient {value} does not fit {GRADIENT_BITS} bits")
    return g0, g1


def run_tile(samples, h0, h1, t0, t1, shift):
    """Decide one block of 576 samples on taps (h0, h1) and target (t0, t1)."""
    if len(samples) != BLOCK_SAMPLES:
        raise ValueError(f"a block has {BLOCK_SAMPLES} samples, not {len(samples)}")
    for index, sample in enumerate(samples):
        check_range(f"sample {index}", sample, -128, 127)
    check_range("h0", h0, -512, 511)
    check_range("h1", h1, -512, 511)
    check_range("t0", t0, -128, 127)
    check_range("t1", t1, -128, 127)
    check_range("shift", shift, 0, 7)

    ref = references(t0, t1)
    filtered = whiten(samples, h0, h1)
    matrices = [branch_metrics(z, ref, shift) for z in filtered]

    symbols = [None] * (LAST_DECIDED + 1)
    for n, _metrics, histories in survivor_steps(matrices):
        index = n - (HISTORY_DEPTH - 1)
        if 0 <= index <= LAST_DECIDED:
            symbols[index] = histories[0][0]

    gradient = block_gradient(samples, filtered, symbols, ref)
    return TileResult(filtered, symbols, gradient, ref)


# LMS TAP UPDATE

class TapUpdate:
    """Tap versions T(b), applied in block order."""

    def __init__(self, tap_init):
        self.tap_init = tuple(tap_init)
        self.versions = []
        self.sat_count = 0

    def taps(self, block):
        """T(block), with T(j) = TAP_INIT for j < 0."""
        if block < 0:
            return self.tap_init
        return self.versions[block]

    def taps_for_block(self, block):
        return self.taps(block - TAP_LAG)

    def update(self, block, gradient, mu, freeze):
        if block != len(self.versions):
            raise ValueError(f"update for block {block}, expected {len(self.versions)}")
        old = self.taps(block - 1)
        if freeze:
            self.versions.append(old)
            return old
        raw = [old[k] - rnd(gradient[k], mu) for k in range(2)]
        new = tuple(sat10(value) for value in raw)
        if list(new) != raw:
            self.sat_count = (self.sat_count + 1) & 0xFFFF
        self.versions.append(new)
        return new


# OVERLAP BUFFERS

class OverlapStore:
    """The overlap SRAMs: a write replaces the word, an unwritten word reads X."""

    def __init__(self, num_tiles, depth=256):
        self.memory = [[None] * depth for _ in range(num_tiles)]

    def write(self, sram, address, word):
        self.memory[sram][address] = word

    def read(self, sram, address):
        word = self.memory[sram][address]
        if word is None:
            raise LookupError(f"SRAM {sram} address {address} read before any write")
        return word


def word_targets(word_index):
    """(block, offset) pairs that one input word is written to."""
    block, offset = divmod(word_index, BLOCK_STRIDE_WORDS)
    targets = [(block, offset)]
    if offset < SHARED_WORDS and block > 0:
        targets.append((block - 1, BLOCK_STRIDE_WORDS + offset))
    return targets


def block_location(block, num_tiles):
    """(SRAM, base address) of block b."""
    slot = (block // num_tiles) % 2
    return block % num_tiles, SLOT_WORDS * slot


class Splitter:
    """Writes words into the overlap store and reads blocks back in order.

    A slot is read out in full before the next block that maps to it is
    written, as the splitter's ready rule requires.
    """

    def __init__(self, num_tiles, store=None):
        check_range("NUM_TILES", num_tiles, 12, 16)
        self.num_tiles = num_tiles
        self.store = store if store is not None else OverlapStore(num_tiles)
        self.words = 0
        self.read_out = set()

    def read_block(self, block):
        sram, base = block_location(block, self.num_tiles)
        words = [self.store.read(sram, base + offset) for offset in range(BLOCK_WORDS)]
        self.read_out.add(block)
        return words

    def push(self, word):
        """Write one input word. Returns the blocks that it completes."""
        finished = []
        for block, offset in word_targets(self.words):
            older = block - 2 * self.num_tiles
            if older >= 0 and older not in self.read_out:
                raise RuntimeError(f"block {block} written before block {older} was read out")
            sram, base = block_location(block, self.num_tiles)
            self.store.write(sram, base + offset, word)
            if offset == BLOCK_WORDS - 1:
                finished.append(block)
        self.words += 1
        return finished


def word_samples(word):
    return [to_signed(word >> (8 * lane), 8) for lane in range(WORD_LANES)]


def pack_word(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= to_unsigned(sample, 8) << (8 * lane)
    return word


def pack_decisions(decisions):
    beat = 0
    for lane, symbol in enumerate(decisions):
        beat |= symbol << (2 * lane)
    return beat


# TOP LEVEL

def full_segment(segment):
    merged = dict(DEFAULT_CONFIG)
    merged.update(segment)
    merged.setdefault("first_block", 0)
    check_range("first_block", merged["first_block"], 0, 0xFFFF)
    check_range("tap_init h0", merged["tap_init"][0], -512, 511)
    check_range("tap_init h1", merged["tap_init"][1], -512, 511)
    check_range("t0", merged["t0"], -128, 127)
    check_range("t1", merged["t1"], -128, 127)
    check_range("shift", merged["shift"], 0, 7)
    check_range("mu", merged["mu"], 0, 25)
    check_range("freeze", merged["freeze"], 0, 1)
    check_range("enable", merged["enable"], 0, 1)
    return merged


def full_segments(segments):
    merged = [full_segment(segment) for segment in segments]
    if not merged or merged[0]["first_block"] != 0:
        raise ValueError("the first configuration segment must start at block 0")
    for earlier, later in zip(merged, merged[1:]):
        if later["first_block"] <= earlier["first_block"]:
            raise ValueError("configuration segments must start at rising block numbers")
    for segment in merged[:-1]:
        if not segment["enable"]:
            raise ValueError("only the last segment can have enable 0")
    return merged


def segment_for_block(segments, block):
    current = segments[0]
    for segment in segments:
        if segment["first_block"] <= block:
            current = segment
    return current


class TopResult:
    def __init__(self):
        self.beats = []
        self.taps = []
        self.sat_counts = []
        self.gradients = []
        self.tiles = []
        self.blocks = []

    @property
    def decided_blocks(self):
        return len(self.taps)


def run_top(words, segments, num_tiles=16, store=None):
    """Run a word stream through the top level.

    Returns the decision beats in output order and, per decided block, the taps
    it ran on, its gradient and SAT_COUNT after its update.
    """
    segments = full_segments(segments)
    splitter = Splitter(num_tiles, store)
    # TAP_INIT is taken once per core reset, so later segments' tap_init is ignored.
    lms = TapUpdate(segments[0]["tap_init"])
    result = TopResult()
    next_block = 0
    stopped = False

    for word in words:
        if stopped:
            break
        for block in splitter.push(word):
            if block != next_block:
                raise RuntimeError(f"block {block} completed out of order")
            next_block += 1
            segment = segment_for_block(segments, block)

            # A disabled block never starts, and blocks start in order, so
            # nothing is decided from here on.
            if not segment["enable"]:
                stopped = True
                break

            samples = []
            for block_word in splitter.read_block(block):
                samples.extend(word_samples(block_word))
            h0, h1 = lms.taps_for_block(block)
            tile = run_tile(samples, h0, h1, segment["t0"], segment["t1"], segment["shift"])
            lms.update(block, tile.gradient, segment["mu"], segment["freeze"])
            decisions = tile.decisions
            for start in range(0, DECIDED, WORD_LANES):
                result.beats.append(pack_decisions(decisions[start:start + WORD_LANES]))
            result.taps.append((h0, h1))
            result.gradients.append(tile.gradient)
            result.sat_counts.append(lms.sat_count)
            result.tiles.append(tile)
            result.blocks.append(samples)
    return result
