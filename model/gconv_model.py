# Bit-exact reference model of the grouped-convolution engine

from collections import Counter

PARTITIONS = 8
LANES = 16
BANK_WORDS = 256
GROUP_WIDTHS = (2, 4, 8, 16)
ACC_BITS = 24
MASK64 = (1 << 64) - 1

PERM_IDENTITY = 0
PERM_SHUFFLE = 1

OP_LOAD = 0
OP_TILE_IN = 1
OP_LAYER = 2
OP_RESULT_OUT = 3


class CommandRejected(ValueError):
    pass


class OrderingError(RuntimeError):
    pass


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def word_to_int(lanes):
    return sum((byte & 0xFF) << (8 * lane) for lane, byte in enumerate(lanes))


def int_to_word(value):
    return [to_signed(value >> (8 * lane), 8) for lane in range(LANES)]


def group_code(group_width):
    return GROUP_WIDTHS.index(group_width)


# Requantizer

def round_half_away(product, shift):
    if shift == 0:
        return product
    magnitude = (abs(product) + (1 << (shift - 1))) >> shift
    return -magnitude if product < 0 else magnitude


def clamp_int8(value):
    return max(-128, min(127, value))


def requantize(exact_sum, scale, shift, rounding=round_half_away, stats=None):
    accumulator = to_signed(exact_sum, ACC_BITS)
    product = accumulator * scale
    rounded = rounding(product, shift)
    result = clamp_int8(rounded)
    if stats is not None:
        record_requantizer(stats, exact_sum, scale, shift, product, rounded)
    return result


def record_requantizer(stats, exact_sum, scale, shift, product, rounded):
    if exact_sum > (1 << (ACC_BITS - 1)) - 1:
        stats["wrap_up"] += 1
    if exact_sum < -(1 << (ACC_BITS - 1)):
        stats["wrap_down"] += 1
    if scale in (0, 1, 0xFFFF):
        stats["scale_%s" % {0: "0", 1: "1", 0xFFFF: "max"}[scale]] += 1
    if shift in (0, 1, 31):
        stats["shift_%d" % shift] += 1
    # a tie counts only where the clamp does not hide its rounding
    if shift > 0 and product != 0 and -128 <= rounded <= 127:
        if abs(product) & ((1 << shift) - 1) == 1 << (shift - 1):
            stats["tie_pos" if product > 0 else "tie_neg"] += 1
    if rounded > 127:
        stats["clamp_hi"] += 1
    if rounded < -128:
        stats["clamp_lo"] += 1


# Output channel o = q*g + k of one partition

def output_channel(inputs, group_width, output, parameter, weight_row, rounding=round_half_away, stats=None):
    bias, scale, shift = parameter
    group = output // group_width
    operands = inputs[group * group_width:(group + 1) * group_width]
    exact_sum = bias + sum(weight * value for weight, value in zip(weight_row, operands))
    if stats is not None:
        if bias == (1 << 23) - 1:
            stats["bias_max"] += 1
        if bias == -(1 << 23):
            stats["bias_min"] += 1
        stats["input_min"] += operands.count(-128)
        stats["input_max"] += operands.count(127)
        stats["weight_min"] += list(weight_row).count(-128)
        stats["weight_max"] += list(weight_row).count(127)
    return requantize(exact_sum, scale, shift, rounding, stats)


def compute_word(inputs, group_width, parameters, weights, rounding=round_half_away, stats=None):
    return [output_channel(inputs, group_width, output, parameters[output], weights[output], rounding, stats)
            for output in range(LANES)]


# Weight bank image of one layer

def layer_words(group_width):
    return 16 + 2 * group_width


def encode_parameter(bias, scale, shift):
    assert -(1 << 23) <= bias < (1 << 23)
    assert 0 <= scale <= 0xFFFF
    assert 0 <= shift <= 31
    return (bias & 0xFFFFFF) | (scale << 24) | (shift << 40)


def decode_parameter(word):
    assert word >> 45 == 0, "parameter word with bits 63:45 set"
    return to_signed(word, 24), (word >> 24) & 0xFFFF, (word >> 40) & 0x1F


def weight_set(weights, group_width, slot):
    # lane q*g+i carries the weight of output q*g+slot for input i
    return [weights[(lane // group_width) * group_width + slot][lane % group_width] for lane in range(LANES)]


def encode_layer_image(group_width, parameters, weights):
    image = [encode_parameter(*parameters[channel]) for channel in range(LANES)]
    for slot in range(group_width):
        value = word_to_int(weight_set(weights, group_width, slot))
        image.append(value & MASK64)
        image.append(value >> 64)
    return image


def read_layer_image(weight_bank, base, group_width):
    words = [weight_bank[(base + offset) % BANK_WORDS] for offset in range(layer_words(group_width))]
    if None in words:
        raise OrderingError("layer at weight base %d reads an unloaded word" % base)
    parameters = [decode_parameter(word) for word in words[:16]]
    weights = [[0] * group_width for _ in range(LANES)]
    for slot in range(group_width):
        lanes = int_to_word(words[16 + 2 * slot] | (words[17 + 2 * slot] << 64))
        for lane in range(LANES):
            group, position = divmod(lane, group_width)
            weights[group * group_width + slot][position] = lanes[lane]
    return parameters, weights


# Channel shuffle, channel level: channel 16s+c becomes channel 8c+s

def shuffle_channels(channels):
    shuffled = [None] * (PARTITIONS * LANES)
    for source in range(PARTITIONS):
        for channel in range(LANES):
            shuffled[8 * channel + source] = channels[16 * source + channel]
    return shuffled


def gather_shuffle_channels(words):
    shuffled = shuffle_channels([byte for word in words for byte in word])
    return [shuffled[LANES * partition:LANES * (partition + 1)] for partition in range(PARTITIONS)]


# Channel shuffle, lane level: read rotate, crossbar, rotate back, lane 2s+b to 8b+s

def rotate_lanes(word, amount):
    rotated = [None] * LANES
    for lane in range(LANES):
        rotated[(lane + amount) % LANES] = word[lane]
    return rotated


def crossbar_source(destination, lane):
    return (lane // 2 - destination) % PARTITIONS


def gather_lane_permutation(word, rotate):
    restored = rotate_lanes(word, -rotate)
    permuted = [None] * LANES
    for source in range(PARTITIONS):
        for byte in range(2):
            permuted[8 * byte + source] = restored[2 * source + byte]
    return permuted


def gather_shuffle_lanes(words):
    rotated = [rotate_lanes(words[source], 2 * source) for source in range(PARTITIONS)]
    gathered = []
    for destination in range(PARTITIONS):
        crossed = [rotated[crossbar_source(destination, lane)][lane] for lane in range(LANES)]
        gathered.append(gather_lane_permutation(crossed, 2 * destination))
    return gathered


def gather(words, permutation):
    if permutation == PERM_IDENTITY:
        return [list(word) for word in words]
    if permutation == PERM_SHUFFLE:
        by_lanes = gather_shuffle_lanes(words)
        assert by_lanes == gather_shuffle_channels(words), "lane-level shuffle differs from channel-level shuffle"
        return by_lanes
    raise ValueError("unsupported permutation %r" % permutation)


# Layer schedule

def block_sizes(pixels):
    assert 1 <= pixels <= BANK_WORDS
    if pixels <= 8:
        return [pixels]
    full, remainder = divmod(pixels, 8)
    if remainder == 0:
        return [8] * full
    tail = 8 + remainder
    return [8] * (full - 1) + [(tail + 1) // 2, tail // 2]


def gather_order(pixels, group_width):
    # one entry per gather cycle: (pixel, slot, index in block), None for an idle cycle
    order = []
    start = 0
    for size in block_sizes(pixels):
        for slot in range(group_width):
            for index in range(size):
                order.append((start + index, slot, index))
                if size == 1:
                    order.append(None)
        start += size
    return order


def gather_cycles(pixels, group_width):
    # g*P, or 2g for P = 1 because every vector is followed by an idle cycle
    return group_width * pixels if pixels > 1 else 2 * group_width


def read_span(pixels, group_width):
    # PERF_LAYER_CYCLES share of a layer: first to last read issue, inclusive.
    # g*P for P >= 2; for P = 1 the idle cycle after the last vector is not counted, so 2g-1.
    return group_width * pixels if pixels > 1 else 2 * group_width - 1


def layer_vectors(pixels, group_width):
    # PERF_VECTORS share of a layer: 8 partitions times g*P gathered vectors (g at P = 1)
    return PARTITIONS * group_width * pixels


def layer_by_schedule(inputs, group_width, parameters, weights, rounding=round_half_away):
    # one partition, slot by slot through the 8-word assembly buffer
    pixels = len(inputs)
    outputs = [None] * pixels
    assembly = [[None] * LANES for _ in range(8)]
    for entry in gather_order(pixels, group_width):
        if entry is None:
            continue
        pixel, slot, index = entry
        for group in range(LANES // group_width):
            output = group * group_width + slot
            assembly[index][output] = output_channel(inputs[pixel], group_width, output, parameters[output],
                                                     weights[output], rounding)
        if slot == group_width - 1:
            assert None not in assembly[index]
            outputs[pixel] = assembly[index]
            assembly[index] = [None] * LANES
    return outputs


# Command encoding

def encode_load(partition, address, count):
    assert 0 <= partition < PARTITIONS and 0 <= address < BANK_WORDS and 1 <= count <= BANK_WORDS
    return (OP_LOAD << 30) | (partition << 27) | (address << 19) | ((count - 1) << 10)


def encode_tile_in(bank, pixels):
    assert bank in (0, 1) and 1 <= pixels <= BANK_WORDS
    return (OP_TILE_IN << 30) | (pixels << 8) | bank


def encode_layer(group_width, permutation, source, base, pixels):
    assert permutation in (PERM_IDENTITY, PERM_SHUFFLE) and source in (0, 1)
    assert 0 <= base < BANK_WORDS and 1 <= pixels <= BANK_WORDS
    return ((OP_LAYER << 30) | (pixels << 12) | (base << 4) | (source << 3) | (permutation << 2)
            | group_code(group_width))


def encode_result_out(bank, pixels):
    assert bank in (0, 1) and 1 <= pixels <= BANK_WORDS
    return (OP_RESULT_OUT << 30) | (pixels << 8) | bank


def decode_command(word):
    opcode = word >> 30
    if opcode == OP_LOAD:
        return {"op": "LOAD", "partition": (word >> 27) & 7, "address": (word >> 19) & 0xFF,
                "count": ((word >> 10) & 0xFF) + 1}
    if opcode == OP_LAYER:
        pixels = (word >> 12) & 0x1FF
        fields = {"op": "LAYER", "group_width": GROUP_WIDTHS[word & 3], "permutation": (word >> 2) & 1,
                  "source": (word >> 3) & 1, "base": (word >> 4) & 0xFF, "pixels": pixels}
    else:
        pixels = (word >> 8) & 0x1FF
        fields = {"op": "TILE_IN" if opcode == OP_TILE_IN else "RESULT_OUT", "bank": word & 1, "pixels": pixels}
    if not 1 <= pixels <= BANK_WORDS:
        raise CommandRejected("pixel count %d in command %08x" % (pixels, word))
    return fields


# Stream beat orders

def tile_beat_position(beat):
    # beat i carries word i div 8 of partition i mod 8, on tile-in and result-out alike
    return beat % PARTITIONS, beat // PARTITIONS


def tile_to_beats(words, pixels):
    # words[partition][pixel] as 16-byte lists
    beats = []
    for beat in range(PARTITIONS * pixels):
        partition, pixel = tile_beat_position(beat)
        beats.append(word_to_int(words[partition][pixel]))
    return beats


# Engine: banks, weight banks and counters, commands executed in queue order

class Engine:
    def __init__(self, rounding=round_half_away):
        self.activation = [[[None] * BANK_WORDS for _ in range(2)] for _ in range(PARTITIONS)]
        self.weights = [[None] * BANK_WORDS for _ in range(PARTITIONS)]
        self.rounding = rounding
        self.stats = Counter()
        self.vectors = 0
        self.layer_cycles = 0
        self.layers = 0

    def load(self, partition, address, beats):
        for offset, beat in enumerate(beats):
            assert 0 <= beat <= MASK64
            self.weights[partition][(address + offset) % BANK_WORDS] = beat

    def tile_in(self, bank, pixels, beats):
        assert len(beats) == PARTITIONS * pixels
        for beat, value in enumerate(beats):
            partition, pixel = tile_beat_position(beat)
            self.activation[partition][bank][pixel] = int_to_word(value)

    def result_out(self, bank, pixels):
        beats = []
        for beat in range(PARTITIONS * pixels):
            partition, pixel = tile_beat_position(beat)
            word = self.activation[partition][bank][pixel]
            if word is None:
                raise OrderingError("result-out reads an unwritten word")
            beats.append(word_to_int(word))
        return beats

    def gathered_inputs(self, source, permutation, pixels):
        inputs = [[None] * pixels for _ in range(PARTITIONS)]
        for pixel in range(pixels):
            words = [self.activation[partition][source][pixel] for partition in range(PARTITIONS)]
            if None in words:
                raise OrderingError("layer reads an unwritten activation word")
            for partition, vector in enumerate(gather(words, permutation)):
                inputs[partition][pixel] = vector
        return inputs

    def layer(self, group_width, permutation, source, base, pixels):
        target = 1 - source
        inputs = self.gathered_inputs(source, permutation, pixels)
        for partition in range(PARTITIONS):
            parameters, weights = read_layer_image(self.weights[partition], base, group_width)
            for pixel in range(pixels):
                self.activation[partition][target][pixel] = compute_word(
                    inputs[partition][pixel], group_width, parameters, weights, self.rounding, self.stats)
        self.vectors += layer_vectors(pixels, group_width)
        self.layer_cycles += read_span(pixels, group_width)
        self.layers += 1

    def run(self, commands, tile_stream, weight_stream):
        # Tile-in and result-out are only fenced by layers, so a TILE_IN and a RESULT_OUT
        # on one bank without a LAYER between them is a software ordering fault.
        results = []
        tile_position = 0
        weight_position = 0
        tile_bank = None
        result_bank = None
        for word in commands:
            command = decode_command(word)
            if command["op"] == "LOAD":
                count = command["count"]
                beats = weight_stream[weight_position:weight_position + count]
                if len(beats) != count:
                    raise OrderingError("weight stream too short")
                self.load(command["partition"], command["address"], beats)
                weight_position += count
            elif command["op"] == "TILE_IN":
                if command["bank"] == result_bank:
                    raise OrderingError("TILE_IN on a bank that result-out may still read")
                count = PARTITIONS * command["pixels"]
                beats = tile_stream[tile_position:tile_position + count]
                if len(beats) != count:
                    raise OrderingError("tile-in stream too short")
                self.tile_in(command["bank"], command["pixels"], beats)
                tile_position += count
                tile_bank = command["bank"]
            elif command["op"] == "LAYER":
                self.layer(command["group_width"], command["permutation"], command["source"], command["base"],
                           command["pixels"])
                tile_bank = None
                result_bank = None
            else:
                if command["bank"] == tile_bank:
                    raise OrderingError("RESULT_OUT on a bank that tile-in may still write")
                results += self.result_out(command["bank"], command["pixels"])
                result_bank = command["bank"]
        if tile_position != len(tile_stream) or weight_position != len(weight_stream):
            raise OrderingError("stream beats left over")
        return results
