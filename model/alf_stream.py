import bisect

import numpy as np

from alf_model import SIDE_FIELDS, filter_picture, stripe_of_rows, stripes

SLOT = 8
RULE_GAP = 16
ENGINE_DEPTH = 20
MAX_WAIT = 24
LATENCY_BOUND = 28
PICTURE_START = 1 << SIDE_FIELDS["picture_start"][0]


def beat_positions(width, height, ctu):
    """(tile column, first luma row) of every beat, in stream order"""
    positions = []
    for ctu_row in range(-(-height // ctu)):
        top = ctu_row * ctu
        bottom = min(height, top + ctu)
        for col in range(width // 4):
            for y in range(top, bottom, 4):
                positions.append((col, y))
    return positions


def slot_requirements(width, height, ctu):
    """minimum distance from the previous beat of the same picture, and the rule that sets it"""
    positions = beat_positions(width, height, ctu)
    last_col = width // 4 - 1
    bottom_row_top = ((height - 1) // ctu) * ctu
    requirements = [(SLOT, "spacing")]
    for n in range(1, len(positions)):
        col, y = positions[n]
        prev_col, prev_y = positions[n - 1]
        new_column = col != prev_col or y // ctu != prev_y // ctu
        if new_column and prev_y >= bottom_row_top:
            requirements.append((RULE_GAP, "rule1"))
        elif col == last_col and not new_column:
            requirements.append((RULE_GAP, "rule2"))
        else:
            requirements.append((SLOT, "spacing"))
    return requirements


def clean_edges(width, height, ctu, first_edge):
    edges = []
    edge = first_edge
    for n, (gap, _) in enumerate(slot_requirements(width, height, ctu)):
        if n:
            edge += gap
        edges.append(edge)
    return edges


def pack_beat(luma, cb, cr, side):
    value = 0
    for r in range(4):
        for c in range(4):
            value |= int(luma[r][c]) << (10 * (4 * r + c))
    for r in range(2):
        for c in range(2):
            value |= int(cb[r][c]) << (160 + 10 * (2 * r + c))
            value |= int(cr[r][c]) << (200 + 10 * (2 * r + c))
    return value | (int(side) << 240)


def completing_beats(width, height, ctu):
    """for every block, the beat index within its picture that completes its window"""
    positions = beat_positions(width, height, ctu)
    index = {position: n for n, position in enumerate(positions)}
    stripe_list = stripes(height, ctu)
    stripe_number = stripe_of_rows(height, ctu)
    last_col = width // 4 - 1
    completion = {}
    for col, y in positions:
        bottom = stripe_list[stripe_number[y]][1]
        row = min(y + 6, bottom)
        completion[(col, y)] = index[(min(col + 1, last_col), row - row % 4)]
    return completion


class StreamPicture:
    def __init__(self, picture, store, edges):
        self.picture = picture
        self.store = store
        self.edges = list(edges)
        count = len(beat_positions(picture.width, picture.height, picture.ctu))
        if len(self.edges) != count:
            raise ValueError(f"{len(self.edges)} edges for {count} beats")


class Block:
    def __init__(self, picture_number, col, y, beat, completion):
        self.picture_number = picture_number
        self.col = col
        self.y = y
        self.beat = beat
        self.completion = completion
        self.complete_edge = None
        self.start_edge = None
        self.dropped = False
        self.waiting = 0
        self.output = None
        self.steady = False

    def stall_free_latency(self):
        return self.start_edge + ENGINE_DEPTH - self.complete_edge - SLOT * self.waiting

    def latency(self):
        return self.start_edge + ENGINE_DEPTH - self.complete_edge


class StreamResult:
    def __init__(self):
        self.beats = []
        self.outputs = []
        self.blocks = []
        self.rule_breaks = []
        self.filter_results = []

    @property
    def drops(self):
        return sum(block.dropped for block in self.blocks)

    def started(self):
        return [block for block in self.blocks if not block.dropped]

    def max_stall_free_latency(self):
        return max(block.stall_free_latency() for block in self.started())

    def max_latency(self):
        return max(block.latency() for block in self.started())

    def mean_output_interval(self):
        edges = [edge for edge, _ in self.outputs]
        return (edges[-1] - edges[0]) / (len(edges) - 1)

    def steady_output_interval(self):
        """mean distance between consecutive output beats that both come from
        interior tile columns of CTU rows other than the first and the bottom one"""
        started = sorted(self.started(), key=lambda block: block.start_edge)
        gaps = [later.start_edge - earlier.start_edge
                for earlier, later in zip(started, started[1:])
                if earlier.steady and later.steady]
        return sum(gaps) / len(gaps) if gaps else None


def run_stream(stream_pictures):
    result = StreamResult()
    global_beat = 0
    previous_edge = None
    engine_queue = []

    for number, item in enumerate(stream_pictures):
        pic = item.picture
        filtered = filter_picture(pic, item.store)
        result.filter_results.append(filtered)
        positions = beat_positions(pic.width, pic.height, pic.ctu)
        requirements = slot_requirements(pic.width, pic.height, pic.ctu)
        completion = completing_beats(pic.width, pic.height, pic.ctu)
        stripe_number = stripe_of_rows(pic.height, pic.ctu)
        last_col = pic.width // 4 - 1
        last_ctu_row = (pic.height - 1) // pic.ctu

        # input beats and slot rules
        for n, (col, y) in enumerate(positions):
            edge = item.edges[n]
            side = int(pic.side[y // pic.ctu, (4 * col) // pic.ctu])
            if n == 0:
                side |= PICTURE_START
            data = pack_beat(pic.luma[y:y + 4, 4 * col:4 * col + 4],
                             pic.cb[y // 2:y // 2 + 2, 2 * col:2 * col + 2],
                             pic.cr[y // 2:y // 2 + 2, 2 * col:2 * col + 2], side)
            result.beats.append((edge, data))
            if previous_edge is not None:
                if edge <= previous_edge:
                    raise ValueError(f"beat at edge {edge} does not follow edge {previous_edge}")
                gap, rule = requirements[n] if n else (SLOT, "spacing")
                if edge - previous_edge < gap:
                    result.rule_breaks.append((edge, rule))
            previous_edge = edge

            block = Block(number, col, y, n, completion[(col, y)])
            block.side = side
            block.global_completion = global_beat + block.completion
            block.stripe = stripe_number[y]
            block.complete_edge = item.edges[block.completion]
            done_col, done_y = positions[block.completion]
            block.steady = (0 < done_col < last_col) and 0 < done_y // pic.ctu < last_ctu_row
            block.output = pack_beat(filtered.luma[y:y + 4, 4 * col:4 * col + 4],
                                     filtered.cb[y // 2:y // 2 + 2, 2 * col:2 * col + 2],
                                     filtered.cr[y // 2:y // 2 + 2, 2 * col:2 * col + 2], side)
            engine_queue.append(block)
        global_beat += len(positions)

    # engine schedule
    engine_queue.sort(key=lambda b: (b.global_completion, b.stripe, b.y, b.col))
    last_start = None
    start_edges = []
    for block in engine_queue:
        start = block.complete_edge if last_start is None else max(block.complete_edge, last_start + SLOT)
        if start - block.complete_edge > MAX_WAIT:
            block.dropped = True
            continue
        block.start_edge = start
        block.waiting = len(start_edges) - bisect.bisect_right(start_edges, block.complete_edge)
        start_edges.append(start)
        last_start = start
        result.outputs.append((start + ENGINE_DEPTH, block.output))
    result.blocks = engine_queue
    return result


def class_coverage(result):
    classes = set()
    transposes = set()
    for filtered in result.filter_results:
        on = (filtered.blocks.field["luma_enable"] == 1) & (filtered.blocks.field["luma_set"] <= 22)
        classes.update(np.asarray(filtered.classes)[on].tolist())
        transposes.update(np.asarray(filtered.transposes)[on].tolist())
    return len(classes), len(transposes)
