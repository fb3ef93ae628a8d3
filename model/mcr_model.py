"""Cell-level reference model of the multicast cell replication unit.

The model follows the order of events, not cycles. Lookups take the table
contents at the moment beat 0 is received, issue and egress happen as soon
as their conditions hold, and a returned credit is seen at once.
"""

from collections import deque
import hashlib

QUEUE_DEPTH = 48
BLOCKS = 4
LINKS = 32
HANDLES = 64
STAGING_CELLS = 16
GROUPS = 1024
SUBSETS = 256
BEATS = 4
WORDS = 8
BEAT_W = 512
WORD_W = 64
GROUP_DATA_W = 36
SUBSET_DATA_W = 32
UNIT_ID = 0x4D435201

OKAY = "OKAY"
SLVERR = "SLVERR"

INGRESS_COUNTERS = (
    "CELLS_IN",
    "CELLS_ISSUED",
    "DROP_FRAMING",
    "DROP_RX_ERROR",
    "DROP_PARITY",
    "DROP_TABLE_ERROR",
    "DROP_EMPTY",
    "TABLE_CORRECTED",
)

BLOCK_COUNTERS = (
    "CELLS_RECEIVED",
    "COPIES_QUEUED",
    "COPIES_SENT",
    "DROP_QUEUE_FULL",
    "ZERO_COPY",
    "SUBSET_ERROR",
    "SUBSET_CORRECTED",
    "DATA_CORRECTED",
    "DATA_ERROR",
)


class ModelError(Exception):
    pass


def hamming_bits(width):
    bits = 1
    while (1 << bits) < width + bits + 1:
        bits += 1
    return bits


def data_position(index):
    position = 0
    count = -1
    while count < index:
        position += 1
        if position & (position - 1):
            count += 1
    return position


_positions = {}


def _position_table(width):
    if width not in _positions:
        _positions[width] = [data_position(i) for i in range(width)]
    return _positions[width]


def _mask(width):
    return (1 << width) - 1


def _hamming_check(data, width):
    check = 0
    for i, position in enumerate(_position_table(width)):
        if (data >> i) & 1:
            check ^= position
    return check


def secded_encode(data, width):
    data &= _mask(width)
    check_w = hamming_bits(width)
    check = _hamming_check(data, width)
    parity = (bin(check).count("1") + bin(data).count("1")) & 1
    return (parity << (width + check_w)) | (check << width) | data


def secded_decode(code, width):
    """Return (data, corrected, uncorrectable) as the RTL decoder gives them."""
    check_w = hamming_bits(width)
    data = code & _mask(width)
    stored_check = (code >> width) & _mask(check_w)
    parity_error = bin(code & _mask(width + check_w + 1)).count("1") & 1
    syndrome = stored_check ^ _hamming_check(data, width)
    single = (syndrome & (syndrome - 1)) == 0
    hit = None
    for i, position in enumerate(_position_table(width)):
        if position == syndrome:
            hit = i
    if hit is not None and parity_error:
        data ^= 1 << hit
    corrected = bool(parity_error and (single or hit is not None))
    uncorrectable = bool((not parity_error and syndrome != 0)
                         or (parity_error and not single and hit is None))
    return data, corrected, uncorrectable


def lane_parity(data):
    parity = 0
    for lane in range(16):
        word = (data >> (32 * lane)) & 0xFFFFFFFF
        parity |= (bin(word).count("1") & 1) << lane
    return parity


def sideband(data, sop=False, eop=False, rx_error=False, reserved=0, parity_flip=0):
    side = int(bool(sop)) | (int(bool(eop)) << 1) | (int(bool(rx_error)) << 2)
    side |= (reserved & 0x1FFF) << 3
    side |= (lane_parity(data) ^ parity_flip) << 16
    return side


def payload(tag, group):
    """Four beats of pseudo-random data for a cell, with its group ID in beat 0."""
    beats = []
    for beat in range(BEATS):
        digest = hashlib.sha512(f"{tag}:{beat}".encode()).digest()
        beats.append(int.from_bytes(digest, "little"))
    beats[0] = (beats[0] & ~0x3FF) | (group & 0x3FF)
    return beats


def encode_beat(data):
    bus = 0
    for word in range(WORDS):
        value = (data >> (WORD_W * word)) & _mask(WORD_W)
        bus |= secded_encode(value, WORD_W) << (72 * word)
    return bus


class Cell:
    def __init__(self, number, tag):
        self.number = number
        self.tag = tag
        self.beats = []
        self.framing = False
        self.rx_error = False
        self.parity_error = False
        self.lookup = None
        self.waiting = True

    def group(self):
        return self.beats[0] & 0x3FF


class Copy:
    def __init__(self, tag, block, link, beats, marked):
        self.tag = tag
        self.block = block
        self.link = link
        self.beats = beats
        self.marked = marked

    def __repr__(self):
        mark = " marked" if self.marked else ""
        return f"Copy({self.tag} -> {self.block}.{self.link}{mark})"


class Block:
    def __init__(self, unit, index):
        self.unit = unit
        self.index = index
        self.subset_codes = [None] * SUBSETS
        self.table_inject = 0
        self.ready = [True] * LINKS
        self.reset()

    def reset(self):
        self.counters = dict.fromkeys(BLOCK_COUNTERS, 0)
        self.free = set(range(HANDLES))
        self.buffer = {}
        self.references = {}
        self.queues = [deque() for _ in range(LINKS)]
        self.last_link = LINKS - 1
        self.table_inject = 0

    def take(self, cell, codes, subset):
        self.counters["CELLS_RECEIVED"] += 1
        if not self.free:
            raise ModelError(f"block {self.index} has no free handle")
        handle = min(self.free)
        self.free.remove(handle)
        self.buffer[handle] = (cell.tag, codes)

        code = self.subset_codes[subset]
        if code is None:
            raise ModelError(f"block {self.index} subset {subset} was never written")
        mask, corrected, uncorrectable = secded_decode(code, SUBSET_DATA_W)
        if corrected:
            self.counters["SUBSET_CORRECTED"] += 1

        copies = 0
        if uncorrectable:
            self.counters["SUBSET_ERROR"] += 1
        else:
            for link in range(LINKS):
                if not (mask >> link) & 1:
                    continue
                if len(self.queues[link]) < self.unit.queue_depth:
                    self.queues[link].append(handle)
                    self.counters["COPIES_QUEUED"] += 1
                    copies += 1
                else:
                    self.counters["DROP_QUEUE_FULL"] += 1

        # a cell that queues nothing gives its handle and credit back at once
        if copies == 0:
            self.counters["ZERO_COPY"] += 1
            self.release(handle)
        else:
            self.references[handle] = copies

    def release(self, handle):
        del self.buffer[handle]
        self.free.add(handle)
        self.unit.credit_return(self.index)

    def eligible(self):
        return [link for link in range(LINKS) if self.queues[link] and self.ready[link]]

    def send_one(self):
        eligible = self.eligible()
        if not eligible:
            return None
        link = min(eligible, key=lambda l: (l - self.last_link - 1) % LINKS)
        self.last_link = link
        handle = self.queues[link].popleft()
        tag, codes = self.buffer[handle]

        beats = []
        marked = False
        for bus in codes:
            data = 0
            for word in range(WORDS):
                code = (bus >> (72 * word)) & _mask(72)
                value, corrected, uncorrectable = secded_decode(code, WORD_W)
                if corrected:
                    self.counters["DATA_CORRECTED"] += 1
                if uncorrectable:
                    marked = True
                data |= value << (WORD_W * word)
            beats.append(data)
        if marked:
            self.counters["DATA_ERROR"] += 1
        self.counters["COPIES_SENT"] += 1
        copy = Copy(tag, self.index, link, beats, marked)
        self.unit.deliveries.setdefault((self.index, link), []).append(copy)

        self.references[handle] -= 1
        if self.references[handle] == 0:
            del self.references[handle]
            self.release(handle)
        return copy


class Unit:
    def __init__(self, queue_depth=QUEUE_DEPTH):
        if not 8 <= queue_depth <= 48:
            raise ModelError("queue depth outside 8 to 48")
        self.queue_depth = queue_depth
        self.group_codes = [None] * GROUPS
        self.shadow = None
        self.scratch = 0
        self.blocks = [Block(self, b) for b in range(BLOCKS)]
        self.deliveries = {}
        self.cell_count = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.counters = dict.fromkeys(INGRESS_COUNTERS, 0)
        self.credit_limit = [self.queue_depth] * BLOCKS
        self.outstanding = [0] * BLOCKS
        self.table_inject = 0
        self.data_inject = 0
        self.open_cell = None
        self.staging = deque()
        self.drain_watch = []
        self.issuing = False
        for block in self.blocks:
            block.reset()

    def reset_axi(self):
        self.scratch = 0

    # multicast ingress

    def ready(self):
        if self.open_cell is not None:
            return True
        return len(self.staging) < STAGING_CELLS

    def receive_beat(self, data, side, tag=None):
        """Offer one beat, which is refused only when staging has no slot for it."""
        if not self.ready():
            return False
        sop = side & 1
        eop = (side >> 1) & 1
        rx_error = (side >> 2) & 1
        reserved = (side >> 3) & 0x1FFF
        parity_error = lane_parity(data) != (side >> 16) & 0xFFFF

        if sop:
            if self.open_cell is not None:
                self.drop_framing(self.open_cell)
            self.cell_count += 1
            cell = Cell(self.cell_count, tag if tag is not None else f"cell{self.cell_count}")
            self.open_cell = cell
            cell.beats.append(data)
            cell.lookup = self.lookup(cell.group())
        elif self.open_cell is not None:
            cell = self.open_cell
            cell.beats.append(data)
        else:
            self.counters["DROP_FRAMING"] += 1
            return True

        if reserved:
            cell.framing = True
        if rx_error:
            cell.rx_error = True
        if parity_error:
            cell.parity_error = True

        index = len(cell.beats) - 1
        if index < 3 and eop:
            self.open_cell = None
            self.drop_framing(cell)
        elif index == 3:
            self.open_cell = None
            if not eop or cell.framing:
                self.drop_framing(cell)
            else:
                self.counters["CELLS_IN"] += 1
                if cell.rx_error:
                    self.counters["DROP_RX_ERROR"] += 1
                    cell.waiting = False
                elif cell.parity_error:
                    self.counters["DROP_PARITY"] += 1
                    cell.waiting = False
                else:
                    self.staging.append(cell)
                    self.try_issue()
        return True

    def send_cell(self, group, tag=None, beats=None):
        """Offer a well-framed cell and return the number of beats accepted."""
        if tag is None:
            tag = f"cell{self.cell_count + 1}"
        if beats is None:
            beats = payload(tag, group)
        accepted = 0
        for index, data in enumerate(beats):
            side = sideband(data, sop=index == 0, eop=index == 3)
            if not self.receive_beat(data, side, tag):
                break
            accepted += 1
        return accepted

    def drop_framing(self, cell):
        self.counters["DROP_FRAMING"] += 1
        cell.waiting = False

    def lookup(self, group):
        code = self.group_codes[group]
        if code is None:
            return None
        data, corrected, uncorrectable = secded_decode(code, GROUP_DATA_W)
        bitmap = data & 0xF
        subsets = [(data >> (4 + 8 * b)) & 0xFF for b in range(BLOCKS)]
        return bitmap, subsets, uncorrectable, corrected

    # issue

    def try_issue(self):
        if self.issuing:
            return
        self.issuing = True
        try:
            while self.staging:
                cell = self.staging[0]
                if cell.lookup is None:
                    raise ModelError(f"group {cell.group()} was never written")
                bitmap, subsets, uncorrectable, corrected = cell.lookup
                targets = [b for b in range(BLOCKS) if (bitmap >> b) & 1]
                drop = uncorrectable or not targets
                if not drop and any(self.outstanding[b] >= self.credit_limit[b] for b in targets):
                    break

                # a corrected entry counts once, when its cell leaves staging
                self.staging.popleft()
                if corrected:
                    self.counters["TABLE_CORRECTED"] += 1
                if uncorrectable:
                    self.counters["DROP_TABLE_ERROR"] += 1
                    cell.waiting = False
                elif not targets:
                    self.counters["DROP_EMPTY"] += 1
                    cell.waiting = False
                else:
                    self.issue(cell, targets, subsets)
        finally:
            self.issuing = False

    def issue(self, cell, targets, subsets):
        self.counters["CELLS_ISSUED"] += 1
        cell.waiting = False
        codes = [encode_beat(data) for data in cell.beats]
        if self.data_inject & 0xFF:
            beat = (self.data_inject >> 8) & 3
            codes[beat] ^= self.data_inject & 0xFF
            self.data_inject = 0
        for b in targets:
            self.outstanding[b] += 1
        for b in targets:
            self.blocks[b].take(cell, codes, subsets[b])

    def credit_return(self, block):
        if self.outstanding[block] == 0:
            raise ModelError(f"credit from block {block} with nothing outstanding")
        self.outstanding[block] -= 1
        self.try_issue()

    # egress

    def set_ready(self, block, links, ready):
        for link in links:
            self.blocks[block].ready[link] = bool(ready)

    def run_egress(self):
        sent = []
        while True:
            progress = False
            for block in self.blocks:
                copy = block.send_one()
                if copy is not None:
                    sent.append(copy)
                    progress = True
            if not progress:
                return sent

    def gt_drain(self):
        return int(any(cell.waiting for cell in self.drain_watch))

    # configuration

    def write(self, address, data, strobe=0xF):
        data &= 0xFFFFFFFF
        address &= 0xFFFC
        target = address >> 13
        offset = address & 0x1FFF
        if strobe != 0xF:
            return SLVERR
        if target == 0:
            if offset == 0x008:
                self.scratch = data
                return OKAY
            return SLVERR
        if target == 1:
            return self.write_ingress(offset, data)
        if target == 2:
            return self.write_group(offset, data)
        if 3 <= target <= 6:
            return self.write_block(self.blocks[target - 3], offset, data)
        return SLVERR

    def write_ingress(self, offset, data):
        if offset <= 0x0C:
            if not 1 <= data <= HANDLES:
                return SLVERR
            self.credit_limit[offset >> 2] = data
            self.try_issue()
            return OKAY
        if offset == 0x24:
            self.table_inject = data & 0xFF
            return OKAY
        if offset == 0x28:
            self.data_inject = data & 0x3FF
            return OKAY
        return SLVERR

    def write_group(self, offset, data):
        group = offset >> 3
        if offset & 4 == 0:
            self.shadow = data
            return OKAY
        if self.shadow is None:
            raise ModelError("high word written before any low word")
        entry = (data & 0xF) | (self.shadow << 4)
        self.group_codes[group] = secded_encode(entry, GROUP_DATA_W) ^ self.table_inject
        self.table_inject = 0
        self.drain_watch = [cell for cell in self.waiting_cells()]
        return OKAY

    def waiting_cells(self):
        cells = list(self.staging)
        if self.open_cell is not None:
            cells.append(self.open_cell)
        return cells

    def write_block(self, block, offset, data):
        if offset == 0x04:
            block.table_inject = data & 0xFF
            return OKAY
        if 0x400 <= offset <= 0x7FC:
            index = (offset - 0x400) >> 2
            block.subset_codes[index] = secded_encode(data, SUBSET_DATA_W) ^ block.table_inject
            block.table_inject = 0
            return OKAY
        return SLVERR

    def read(self, address):
        address &= 0xFFFC
        target = address >> 13
        offset = address & 0x1FFF
        if target == 0:
            registers = {
                0x000: UNIT_ID,
                0x004: 0x1F,
                0x008: self.scratch,
                0x00C: self.queue_depth,
            }
            if offset in registers:
                return OKAY, registers[offset]
            return SLVERR, 0
        if target == 1:
            return self.read_ingress(offset)
        if target == 2:
            return self.read_group(offset)
        if 3 <= target <= 6:
            return self.read_block(self.blocks[target - 3], offset)
        return SLVERR, 0

    def read_ingress(self, offset):
        if offset <= 0x0C:
            return OKAY, self.credit_limit[offset >> 2]
        if 0x10 <= offset <= 0x1C:
            return OKAY, self.outstanding[(offset - 0x10) >> 2]
        if offset == 0x20:
            return OKAY, self.gt_drain()
        if offset == 0x24:
            return OKAY, self.table_inject
        if offset == 0x28:
            return OKAY, self.data_inject
        if 0x40 <= offset <= 0x5C:
            name = INGRESS_COUNTERS[(offset - 0x40) >> 2]
            return OKAY, self.counters[name] & 0xFFFFFFFF
        return SLVERR, 0

    def read_group(self, offset):
        code = self.group_codes[offset >> 3]
        if code is None:
            raise ModelError("read of a group entry that was never written")
        data, _, uncorrectable = secded_decode(code, GROUP_DATA_W)
        if uncorrectable:
            data = code & _mask(GROUP_DATA_W)
        word = (data >> 4) & 0xFFFFFFFF if offset & 4 == 0 else data & 0xF
        return (SLVERR if uncorrectable else OKAY), word

    def read_block(self, block, offset):
        if offset == 0x00:
            return OKAY, len(block.free)
        if offset == 0x04:
            return OKAY, block.table_inject
        # credits return at once here, so none is ever owed
        if offset == 0x08:
            return OKAY, 0
        if 0x40 <= offset <= 0x60:
            name = BLOCK_COUNTERS[(offset - 0x40) >> 2]
            return OKAY, block.counters[name] & 0xFFFFFFFF
        if 0x400 <= offset <= 0x7FC:
            code = block.subset_codes[(offset - 0x400) >> 2]
            if code is None:
                raise ModelError("read of a subset entry that was never written")
            data, _, uncorrectable = secded_decode(code, SUBSET_DATA_W)
            if uncorrectable:
                return SLVERR, code & _mask(SUBSET_DATA_W)
            return OKAY, data
        return SLVERR, 0

    # table programming

    def program_group(self, group, bitmap, subsets):
        low = 0
        for b, subset in enumerate(subsets):
            low |= (subset & 0xFF) << (8 * b)
        first = self.write(0x4000 + 8 * group, low)
        second = self.write(0x4004 + 8 * group, bitmap)
        return first, second

    def program_subset(self, block, index, links):
        mask = 0
        for link in links:
            mask |= 1 << link
        return self.write(0x6000 + 0x2000 * block + 0x400 + 4 * index, mask)

    def counter(self, name, block=None):
        if block is None:
            return self.counters[name]
        return self.blocks[block].counters[name]
