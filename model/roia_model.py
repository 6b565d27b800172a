"""Bit-exact reference model of the Mindelo-ROIA crop arithmetic and batch stream."""

from collections import namedtuple

WINDOW_COLUMNS = 64
WINDOW_ROWS = 32
BEATS_PER_WINDOW = 512
CHANNELS = 4
BINS_PER_AXIS = 7
SAMPLES_PER_AXIS = 14
BINS = 49
SLOT_WORDS = 32
BATCH_SLOTS = 8
BATCH_WORDS = 256
BIN_SHIFT = 18


# window geometry

class Geometry(namedtuple("Geometry", "origin_x origin_y width height")):

    def origin_register(self):
        return (self.origin_y & 0x3FF) << 16 | (self.origin_x & 0x3FF)

    def size_register(self):
        return (self.height & 0x3F) << 16 | (self.width & 0x7F)

    @classmethod
    def from_registers(cls, origin, size):
        return cls(origin & 0x3FF, (origin >> 16) & 0x3FF, size & 0x7F, (size >> 16) & 0x3F)



# box descriptor

class Box(namedtuple("Box", "x0 y0 x1 y1 tag")):

    def pack(self):
        return (self.x0 & 0x3FFF
                | (self.y0 & 0x3FFF) << 14
                | (self.x1 & 0x3FFF) << 28
                | (self.y1 & 0x3FFF) << 42
                | (self.tag & 0xFF) << 56)

    @classmethod
    def unpack(cls, data):
        return cls(data & 0x3FFF,
                   (data >> 14) & 0x3FFF,
                   (data >> 28) & 0x3FFF,
                   (data >> 42) & 0x3FFF,
                   (data >> 56) & 0xFF)


# pixels and beats

def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pixel_channel(pixel, channel):
    return to_signed8(pixel >> (8 * channel))


def pack_pixel(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & 0xFF) << (8 * channel)
    return word


def window_from_beats(beats):
    if len(beats) != BEATS_PER_WINDOW:
        raise ValueError("a window is exactly %d beats" % BEATS_PER_WINDOW)
    pixels = [[0] * WINDOW_COLUMNS for _ in range(WINDOW_ROWS)]
    for index, beat in enumerate(beats):
        row = index // 16
        for lane in range(4):
            pixels[row][4 * (index % 16) + lane] = (beat >> (32 * lane)) & 0xFFFFFFFF
    return pixels


def beats_from_window(pixels):
    beats = []
    for index in range(BEATS_PER_WINDOW):
        row = index // 16
        beat = 0
        for lane in range(4):
            beat |= pixels[row][4 * (index % 16) + lane] << (32 * lane)
        beats.append(beat)
    return beats


# sampling arithmetic

def extent(low, high):
    return high - low if high > low else 0


def step(e):
    return (e * 8) // 7


def positions(low, high, origin):
    s = step(extent(low, high))
    start = 16 * low - 128 + s // 2 - 256 * origin
    return [start + k * s for k in range(SAMPLES_PER_AXIS)]


def corner(position):
    return position >> 8, position & 0xFF


def pixel_valid(column, row, geometry):
    return (0 <= column < min(geometry.width, WINDOW_COLUMNS)
            and 0 <= row < min(geometry.height, WINDOW_ROWS))


def bank(column, row):
    return (row & 1) << 2 | (column & 3)


SampleCorner = namedtuple("SampleCorner", "column row weight_x weight_y valid bank")


def sample_corners(position_x, position_y, geometry):
    column, fraction_x = corner(position_x)
    row, fraction_y = corner(position_y)
    corners = []
    for dy, weight_y in ((0, 256 - fraction_y), (1, fraction_y)):
        for dx, weight_x in ((0, 256 - fraction_x), (1, fraction_x)):
            c = column + dx
            r = row + dy
            corners.append(SampleCorner(c, r, weight_x, weight_y,
                                        pixel_valid(c, r, geometry), bank(c, r)))
    return corners


def corner_mask(corners):
    mask = 0
    for item in corners:
        if item.valid:
            mask |= 1 << item.bank
    return mask


def sample_sums(pixels, corners):
    sums = [0] * CHANNELS
    for item in corners:
        if not item.valid:
            continue
        pixel = pixels[item.row][item.column]
        weight = item.weight_x * item.weight_y
        for channel in range(CHANNELS):
            sums[channel] += pixel_channel(pixel, channel) * weight
    return sums


def round_bin(total):
    quotient, remainder = divmod(total, 1 << BIN_SHIFT)
    half = 1 << (BIN_SHIFT - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return max(-128, min(127, quotient))


# crops

def box_positions(box, geometry):
    return (positions(box.x0, box.x1, geometry.origin_x),
            positions(box.y0, box.y1, geometry.origin_y))


def bin_sums(pixels, geometry, box):
    xs, ys = box_positions(box, geometry)
    result = []
    for by in range(BINS_PER_AXIS):
        for bx in range(BINS_PER_AXIS):
            sums = [0] * CHANNELS
            for sy in range(2):
                for sx in range(2):
                    corners = sample_corners(xs[2 * bx + sx], ys[2 * by + sy], geometry)
                    for channel, value in enumerate(sample_sums(pixels, corners)):
                        sums[channel] += value
            result.append(sums)
    return result


def crop_bins(pixels, geometry, box):
    return [[round_bin(total) for total in sums] for sums in bin_sums(pixels, geometry, box)]


def bin_word(values):
    return pack_pixel(values)


def slot_image(bins, tag):
    words = [bin_word(values) for values in bins]
    if len(words) != BINS:
        raise ValueError("a crop has %d bins" % BINS)
    image = [words[2 * w] | words[2 * w + 1] << 32 for w in range(24)]
    image.append(words[48])
    image.extend([0] * 6)
    image.append(1 << 8 | (tag & 0xFF))
    return image


def crop_slot(pixels, geometry, box):
    return slot_image(crop_bins(pixels, geometry, box), box.tag)


def replay_count(geometry, box):
    xs, ys = box_positions(box, geometry)
    count = 0
    for y in ys:
        for bx in range(BINS_PER_AXIS):
            left = corner_mask(sample_corners(xs[2 * bx], y, geometry))
            right = corner_mask(sample_corners(xs[2 * bx + 1], y, geometry))
            if left & right:
                count += 1
    return count


# batches

def batch_closings(box_count, flush_points=()):
    """Slot counts of the batches that close, given the box counts at which flushes take effect."""
    flushes = set(flush_points)
    closings = []
    open_slots = 0
    for taken in range(1, box_count + 1):
        open_slots += 1
        if open_slots == BATCH_SLOTS or taken in flushes:
            closings.append(open_slots)
            open_slots = 0
    return closings


def batch_stream(slots, closings):
    if sum(closings) > len(slots):
        raise ValueError("closings cover more boxes than there are slots")
    batches = []
    first = 0
    for count in closings:
        if not 1 <= count <= BATCH_SLOTS:
            raise ValueError("a batch closes with 1 to %d slots" % BATCH_SLOTS)
        batch = []
        for image in slots[first:first + count]:
            batch.extend(image)
        batch.extend([0] * (BATCH_WORDS - len(batch)))
        batches.append(batch)
        first += count
    return batches


def crop_words(batches):
    return [(word, index == BATCH_WORDS - 1)
            for batch in batches for index, word in enumerate(batch)]
