"""Cycle model of the nantokite-phv transport, the reference for the testbench."""

from collections import deque
from dataclasses import dataclass

CONTAINERS = 20
CONTAINER_BITS = 32
PHV_BITS = CONTAINERS * CONTAINER_BITS
TILES = 8
THREADS = 2
INGRESS = 0
EGRESS = 1
SKID_DEPTH = 2

WORD_MASK = (1 << CONTAINER_BITS) - 1
INDEX_MASK = 0xFFFF
PAYLOAD_MASK = (1 << PHV_BITS) - 1
EMPTY_PHV = (0,) * CONTAINERS
WAIT_ENTRIES = 5

# Tile map register offsets within one thread's 64 words
RESULT_MAP_BASE = 0x20
INDEX_SOURCE = 0x3F
THREAD_STRIDE = 0x40


def pack_phv(containers):
    value = 0
    for i, container in enumerate(containers):
        value |= (container & WORD_MASK) << (CONTAINER_BITS * i)
    return value


def unpack_phv(value):
    return tuple((value >> (CONTAINER_BITS * i)) & WORD_MASK for i in range(CONTAINERS))


def check_num_columns(num_columns):
    if num_columns % 2 or not 4 <= num_columns <= 18:
        raise ValueError(f"NUM_COLUMNS must be even and within 4 to 18, got {num_columns}")
    return num_columns


def info_value(num_columns):
    return num_columns | (TILES << 8) | (CONTAINERS << 16)


@dataclass(frozen=True)
class Slot:
    valid: bool = False
    thread: int = INGRESS
    data: tuple = EMPTY_PHV


def advance(held, incoming):
    """Next value of a PHV register whose data bits are clock-gated by the slot's valid."""
    data = incoming.data if incoming.valid else held.data
    return Slot(incoming.valid, incoming.thread, data)


class TileMaps:
    """Per-thread source, result and index maps of one tile, reached by cfg word address.

    Bit 6 of the address selects the thread. Each register reads back the bits it
    stores, and an unmapped address reads 0 and ignores writes."""

    def __init__(self, num_columns):
        self.num_columns = check_num_columns(num_columns)
        self.reset()

    def reset(self):
        self.source = [[0] * self.num_columns for _ in range(THREADS)]
        self.result_enable = [[False] * CONTAINERS for _ in range(THREADS)]
        self.result_column = [[0] * CONTAINERS for _ in range(THREADS)]
        self.index_source = [0] * THREADS
        self.index_enable = [False] * THREADS

    def decode(self, address):
        if not 0 <= address < 2 * THREAD_STRIDE:
            return None
        thread = address // THREAD_STRIDE
        offset = address % THREAD_STRIDE
        if offset < self.num_columns:
            return thread, "source", offset
        if RESULT_MAP_BASE <= offset < RESULT_MAP_BASE + CONTAINERS:
            return thread, "result", offset - RESULT_MAP_BASE
        if offset == INDEX_SOURCE:
            return thread, "index", 0
        return None

    def read(self, address):
        target = self.decode(address)
        if target is None:
            return 0
        thread, kind, position = target
        if kind == "source":
            return self.source[thread][position]
        if kind == "result":
            enable = self.result_enable[thread][position]
            return (enable << 4) | self.result_column[thread][position]
        return (self.index_enable[thread] << 8) | self.index_source[thread]

    def write(self, address, value):
        target = self.decode(address)
        if target is None:
            return
        thread, kind, position = target
        if kind == "source":
            self.source[thread][position] = value & 0x1F
        elif kind == "result":
            self.result_enable[thread][position] = bool(value & 0x10)
            self.result_column[thread][position] = value & 0xF
        else:
            self.index_source[thread] = value & 0x1F
            self.index_enable[thread] = bool(value & 0x100)


class DependencyChecker:
    """Keeps, per thread, the stateful indices of that thread's previous two slots (youngest
    first) and names the youngest one that matches the new slot. An idle slot, or one
    without a stateful access, enters its thread's history as empty."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [[None, None] for _ in range(THREADS)]

    def step(self, thread, index):
        """Check one slot and shift it into its thread's history; index is None for no access."""
        previous, before = self.history[thread]
        select = 0b00
        if index is not None:
            if previous == index:
                select = 0b01
            elif before == index:
                select = 0b10
        self.history[thread] = [index, previous]
        return select


def bypass_selects(slots):
    """byp_sel for each (thread, index) slot in order, with index None for an idle slot
    or one without a stateful access."""
    checker = DependencyChecker()
    return [checker.step(thread, index) for thread, index in slots]


@dataclass(frozen=True)
class TileOutputs:
    phv_out: Slot
    pay_out: int
    opd_valid: bool
    opd_thread: int
    opd_data: tuple
    byp_sel: int
    cfg_rdata: int


class Tile:
    """One pipeline stage. A slot at the west pins (c0) is captured in `in` at c1, sends its
    operand columns north and its bypass select south at c2, gets its result columns
    captured at c6 and leaves east merged at c7. From c2 to c6 its data waits in one of five
    entries, which a pointer names for the write from `in` and, five cycles later, for the read
    by the merge. Data registers load only for a valid slot, so on idle slots opd_data and
    phv_out_data hold their last values. The payload bus runs through two free registers of its
    own."""

    def __init__(self, num_columns=16):
        self.num_columns = check_num_columns(num_columns)
        self.result_columns = num_columns // 2
        self.maps = TileMaps(num_columns)
        self.checker = DependencyChecker()

        # Data registers have no reset
        self.pipe = [Slot() for _ in range(7)]
        self.entries = [EMPTY_PHV] * WAIT_ENTRIES
        self.opd_data = (0,) * num_columns
        self.res = (0,) * self.result_columns
        self.payload = [0, 0]
        self.reset()

    def reset(self):
        self.pipe = [Slot(False, INGRESS, slot.data) for slot in self.pipe]
        self.pointer = 0
        self.opd_valid = False
        self.opd_thread = INGRESS
        self.byp_sel = 0
        self.maps.reset()
        self.checker.reset()

        # Map decodes registered beside `in` and beside `res`
        self.in_sources = (0,) * self.num_columns
        self.in_index_source = 0
        self.in_index_enable = False
        self.res_enable = (False,) * CONTAINERS
        self.res_column = (0,) * CONTAINERS

        self.cfg_request = None
        self.cfg_rdata = 0

    def outputs(self):
        return TileOutputs(
            phv_out=self.pipe[6],
            pay_out=self.payload[1],
            opd_valid=self.opd_valid,
            opd_thread=self.opd_thread,
            opd_data=self.opd_data,
            byp_sel=self.byp_sel,
            cfg_rdata=self.cfg_rdata,
        )

    def step(self, phv_in=Slot(), pay_in=0, res_data=None, cfg=None):
        """Return this cycle's outputs, then clock. cfg is None or (we, address, wdata)."""
        outputs = self.outputs()
        self.clock(phv_in, pay_in, res_data, cfg)
        return outputs

    def clock(self, phv_in, pay_in=0, res_data=None, cfg=None):
        if res_data is None:
            res_data = (0,) * self.result_columns
        if len(res_data) != self.result_columns:
            raise ValueError(f"expected {self.result_columns} result columns")
        stage_in = self.pipe[0]
        stage_c5 = self.pipe[4]
        stage_c6 = Slot(self.pipe[5].valid, self.pipe[5].thread, self.entries[self.pointer])

        # Crossbar
        opd_data = self.opd_data
        if stage_in.valid:
            opd_data = tuple(stage_in.data[source] if source < CONTAINERS else 0
                             for source in self.in_sources)

        # Dependency check
        index = None
        if stage_in.valid and self.in_index_enable:
            source = self.in_index_source
            index = stage_in.data[source] & INDEX_MASK if source < CONTAINERS else 0
        byp_sel = self.checker.step(stage_in.thread, index)

        # Writeback merge
        merged = tuple(
            self.res[column] if enable and column < self.result_columns else container
            for container, enable, column in zip(stage_c6.data, self.res_enable, self.res_column))
        stage_out = advance(self.pipe[6], Slot(stage_c6.valid, stage_c6.thread, merged))

        # Result capture
        res = tuple(value & WORD_MASK for value in res_data) if stage_c5.valid else self.res
        res_enable = tuple(self.maps.result_enable[stage_c5.thread])
        res_column = tuple(self.maps.result_column[stage_c5.thread])

        # Input capture and source decode
        in_sources = tuple(self.maps.source[phv_in.thread])
        in_index_source = self.maps.index_source[phv_in.thread]
        in_index_enable = self.maps.index_enable[phv_in.thread]
        pipe = [advance(self.pipe[0], phv_in)]
        pipe += [Slot(self.pipe[n - 1].valid, self.pipe[n - 1].thread) for n in range(1, 6)]
        pipe.append(stage_out)

        # PHV entries
        entries = list(self.entries)
        if stage_in.valid:
            entries[self.pointer] = stage_in.data
        pointer = (self.pointer + 1) % WAIT_ENTRIES

        # Configuration bus
        cfg_rdata = 0
        if self.cfg_request is not None:
            write_enable, address, wdata = self.cfg_request
            if write_enable:
                self.maps.write(address, wdata & WORD_MASK)
            else:
                cfg_rdata = self.maps.read(address)
        self.cfg_request = cfg

        self.pipe = pipe
        self.entries = entries
        self.pointer = pointer
        self.opd_valid = stage_in.valid
        self.opd_thread = stage_in.thread
        self.opd_data = opd_data
        self.byp_sel = byp_sel
        self.res = res
        self.res_enable = res_enable
        self.res_column = res_column
        self.in_sources = in_sources
        self.in_index_source = in_index_source
        self.in_index_enable = in_index_enable
        self.payload = [pay_in & PAYLOAD_MASK, self.payload[0]]
        self.cfg_rdata = cfg_rdata


class Head:
    """Merges the parser (ingress) and traffic manager (egress) streams into alternating
    slots. Each thread has a two-entry skid whose ready is a register. A slot flag toggles
    every cycle from reset, ingress first, and the head register loads the oldest entry of
    the flag's thread or else an idle slot of that thread."""

    def __init__(self):
        self.slot = Slot()
        self.reset()

    def reset(self):
        self.skids = [deque() for _ in range(THREADS)]
        self.ready = [False] * THREADS
        self.flag = INGRESS
        self.slot = Slot(False, INGRESS, self.slot.data)

    def clock(self, offers):
        """offers holds (valid, phv) per thread, ingress first."""
        thread = self.flag
        if self.skids[thread]:
            slot = Slot(True, thread, self.skids[thread].popleft())
        else:
            slot = Slot(False, thread, self.slot.data)

        # A transfer lands behind the pop, so an empty skid has no bypass to the head register
        for skid, ready, (valid, phv) in zip(self.skids, self.ready, offers):
            if valid and ready:
                skid.append(tuple(phv))

        self.ready = [len(skid) < SKID_DEPTH for skid in self.skids]
        self.flag = 1 - self.flag
        self.slot = slot


class Tail:
    """Registers tile 7's output onto the deparser bus of its thread for one cycle."""

    def __init__(self):
        self.phv = [EMPTY_PHV, EMPTY_PHV]
        self.reset()

    def reset(self):
        self.valid = [False] * THREADS

    def clock(self, slot):
        self.valid = [slot.valid and slot.thread == thread for thread in range(THREADS)]
        for thread in range(THREADS):
            if self.valid[thread]:
                self.phv[thread] = slot.data


@dataclass(frozen=True)
class TopOutputs:
    par_ready: bool
    tm_ready: bool
    opd_valid: list
    opd_thread: list
    opd_data: list
    byp_sel: list
    dep_ing_valid: bool
    dep_ing_phv: tuple
    dep_egr_valid: bool
    dep_egr_phv: tuple
    pay_out: int


class PhvTop:
    """The whole block: head, tiles 0 to 7 west to east, tail and register port. step()
    returns one cycle's outputs and then clocks every register. Register accesses are
    transactions applied between cycles, so a map write is seen by the next slot at the
    tile's west pins. Cycle 0 is the first cycle in which every register is out of reset."""

    def __init__(self, num_columns=16):
        self.num_columns = check_num_columns(num_columns)
        self.result_columns = num_columns // 2
        self.head = Head()
        self.tiles = [Tile(num_columns) for _ in range(TILES)]
        self.tail = Tail()

    def reset(self):
        self.head.reset()
        for tile in self.tiles:
            tile.reset()
        self.tail.reset()

    def step(self, par_valid=False, par_phv=EMPTY_PHV, tm_valid=False, tm_phv=EMPTY_PHV,
             pay_in=0, res_data=None):
        """res_data is one list of result columns per tile, or None for zeros."""
        if res_data is None:
            res_data = [None] * TILES
        tile_outputs = [tile.outputs() for tile in self.tiles]
        outputs = TopOutputs(
            par_ready=self.head.ready[INGRESS],
            tm_ready=self.head.ready[EGRESS],
            opd_valid=[out.opd_valid for out in tile_outputs],
            opd_thread=[out.opd_thread for out in tile_outputs],
            opd_data=[out.opd_data for out in tile_outputs],
            byp_sel=[out.byp_sel for out in tile_outputs],
            dep_ing_valid=self.tail.valid[INGRESS],
            dep_ing_phv=self.tail.phv[INGRESS],
            dep_egr_valid=self.tail.valid[EGRESS],
            dep_egr_phv=self.tail.phv[EGRESS],
            pay_out=tile_outputs[-1].pay_out,
        )

        # Clock every block from the values before the edge
        west = [self.head.slot] + [out.phv_out for out in tile_outputs[:-1]]
        payload = [pay_in] + [out.pay_out for out in tile_outputs[:-1]]
        for tile, phv_in, pay, res in zip(self.tiles, west, payload, res_data):
            tile.clock(phv_in, pay, res)
        self.tail.clock(tile_outputs[-1].phv_out)
        self.head.clock([(par_valid, par_phv), (tm_valid, tm_phv)])
        return outputs

    def decode(self, address):
        """Return ("info", None), ("tile", (k, cfg_addr)) or None for an unmapped address."""
        target = address >> 12
        if target == 0:
            return ("info", None) if address == 0 else None
        if 1 <= target <= TILES and (address >> 8) & 0xF == 0:
            return "tile", (target - 1, address & 0xFF)
        return None

    def access(self, write_enable, address, wdata=0):
        """One register port transaction; returns reg_rdata as it is when reg_ack rises."""
        if not 0 <= address <= 0xFFFF:
            raise ValueError(f"register address {address:#x} is wider than 16 bits")
        target = self.decode(address)
        if target is None:
            return 0
        kind, where = target
        if write_enable:
            if kind == "tile":
                tile, cfg_address = where
                self.tiles[tile].maps.write(cfg_address, wdata & WORD_MASK)
            return 0
        if kind == "info":
            return info_value(self.num_columns)
        tile, cfg_address = where
        return self.tiles[tile].maps.read(cfg_address)

    def read(self, address):
        return self.access(False, address)

    def write(self, address, wdata):
        self.access(True, address, wdata)
