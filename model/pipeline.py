from dataclasses import dataclass

from . import secded
from .stage import pack_header, split, stage, unpack_header

STAGES = 8
ID_VALUE = 0x4D41
INJECT_BITS = 0x3FFF
INJECT_ENABLES = 1 << 6 | 1 << 13
COUNT_MAX = 0xFFFF

TILE_SPAN = 0x800
TOP_SPAN = 0x900
CHECK_VIEW = 0x10
TILE_LOCAL_SPAN = 0x20

ID, STATUS, DOUBLE_ERR, INJECT = 0x00, 0x01, 0x02, 0x03
SINGLE_CNT = 0x10


def inject_mask(pattern):
    mask = 0
    for low in (0, 7):
        position = pattern >> low & 0x3F
        if pattern >> (low + 6) & 1 and position < secded.CODE_BITS:
            mask ^= 1 << position
    return mask


@dataclass
class TileIn:
    reset: int = 0
    hv_in_valid: int = 0
    hv_in_data: int = 0
    mi_hit: int = 0
    mi_instr: int = 0
    mi_data: int = 0
    cfg_wr: int = 0
    cfg_rd: int = 0
    cfg_addr: int = 0
    cfg_wdata: int = 0
    cfg_inject: int = 0


@dataclass
class TileOut:
    hv_out_valid: int
    hv_out_data: int | None
    mo_valid: int
    mo_commit: int
    cfg_rdata: int
    err_single: int
    err_double: int


@dataclass
class Check:
    word: int
    codeword: int
    dropped: bool
    verdict: str = secded.NONE


class Tile:
    def __init__(self, tables=4):
        self.tables = tables
        self.word_count = 2 * tables + 1
        self.hv_out_data = None
        self.reset()

    def reset(self):
        self.codewords = [0] * self.word_count
        self.scrub_index = 0
        self.scrub_read = None
        self.scrub_decoded = None
        self.err_single = 0
        self.err_double = 0
        self.cfg_rdata = 0
        self.input_bank = None
        self.select_bank = None
        self.commit_bank = None
        self.out_valid = 0
        self.bus = TileIn()

    def upset(self, word, bit):
        self.codewords[word] ^= 1 << bit

    def outputs(self):
        return TileOut(
            hv_out_valid=self.out_valid,
            hv_out_data=self.hv_out_data,
            mo_valid=int(self.commit_bank is not None),
            mo_commit=self.commit_bank[1] if self.commit_bank else 0,
            cfg_rdata=self.cfg_rdata,
            err_single=self.err_single,
            err_double=self.err_double,
        )

    def cycle(self, inputs):
        outputs = self.outputs()
        self.clock(inputs)
        return outputs

    def written_word(self, inputs):
        address = inputs.cfg_addr & 0x1F
        if inputs.cfg_wr and address < self.word_count:
            return address
        return None

    def read_register(self, stored, address):
        address &= 0x1F
        if address < self.word_count:
            return stored[address] & secded.DATA_MASK
        if CHECK_VIEW <= address < CHECK_VIEW + self.word_count:
            return stored[address - CHECK_VIEW] >> secded.DATA_BITS
        return 0

    def clock(self, inputs):
        if inputs.reset:
            self.reset()
            return

        # the tile registers the configuration bus at its inputs, so the
        # strobes act one edge after they are sampled
        bus = self.bus
        self.bus = TileIn(cfg_wr=inputs.cfg_wr, cfg_rd=inputs.cfg_rd, cfg_addr=inputs.cfg_addr,
                          cfg_wdata=inputs.cfg_wdata, cfg_inject=inputs.cfg_inject)
        stored = list(self.codewords)
        written = self.written_word(bus)

        # pipeline banks
        if self.commit_bank is not None:
            self.hv_out_data = pack_header(self.commit_bank[0])
        self.out_valid = int(self.commit_bank is not None)
        self.commit_bank = self.select_bank
        if self.input_bank is not None:
            header, hits, instrs, datas = self.input_bank
            words = [codeword & secded.DATA_MASK for codeword in stored]
            self.select_bank = stage(header, words, hits, instrs, datas)
        else:
            self.select_bank = None
        if inputs.hv_in_valid:
            self.input_bank = (
                unpack_header(inputs.hv_in_data),
                split(inputs.mi_hit, self.tables, 1),
                split(inputs.mi_instr, self.tables, 48),
                split(inputs.mi_data, self.tables, 48),
            )
        else:
            self.input_bank = None

        # scrubber write-back
        # the whole corrected codeword of the read is stored, which also clears
        # an upset that landed in the word after the read
        single = double = 0
        check = self.scrub_decoded
        if check is not None and not check.dropped and check.word != written:
            if check.verdict == secded.SINGLE:
                self.codewords[check.word] = check.codeword
                single = 1
            elif check.verdict == secded.DOUBLE:
                double = 1
        self.err_single = single
        self.err_double = double

        # scrubber decode and read
        check = self.scrub_read
        if check is not None:
            verdict, data_bits, check_bits = secded.decode(*secded.unpack(check.codeword))
            dropped = check.dropped or check.word == written
            corrected = secded.pack(data_bits, check_bits)
            self.scrub_decoded = Check(check.word, corrected, dropped, verdict)
        else:
            self.scrub_decoded = None
        index = self.scrub_index
        self.scrub_read = Check(index, stored[index], index == written)
        self.scrub_index = (index + 1) % self.word_count

        # configuration port
        self.cfg_rdata = self.read_register(stored, bus.cfg_addr) if bus.cfg_rd else 0
        if written is not None:
            value = bus.cfg_wdata & secded.DATA_MASK
            self.codewords[written] = secded.codeword(value) ^ inject_mask(bus.cfg_inject)


@dataclass
class Access:
    write: int
    addr: int
    data: int = 0


@dataclass
class TopOut:
    hv_out_valid: int
    hv_out_data: int | None
    mo_valid: list
    mo_commit: list
    cfg_err: int


class Top:
    def __init__(self, tables=4):
        self.tables = tables
        self.word_count = 2 * tables + 1
        self.tiles = [Tile(tables) for _ in range(STAGES)]
        self.hv_out_data = None
        self.status = 0
        self.reset()

    def reset(self):
        for tile in self.tiles:
            tile.reset()
        self.retime = [None] * STAGES
        self.out_valid = 0
        self.single_count = [0] * STAGES
        self.double_error = 0
        self.inject = 0
        self.rdata = 0
        self.tile_access = None
        self.status_edge(reset_seen=1)

    # status is held on the host side in cfg_clk, where a core reset seen at
    # the edge of a clear keeps the flag set
    def status_edge(self, clear=0, reset_seen=0):
        self.status = (self.status & ~clear | reset_seen) & 1

    def config_reset(self):
        self.status = 0

    def outputs(self):
        tile_outputs = [tile.outputs() for tile in self.tiles]
        return TopOut(
            hv_out_valid=self.out_valid,
            hv_out_data=self.hv_out_data,
            mo_valid=[out.mo_valid for out in tile_outputs],
            mo_commit=[out.mo_commit for out in tile_outputs],
            cfg_err=int(self.double_error != 0),
        )

    def read_top(self, index):
        if index == ID:
            return ID_VALUE << 16 | STAGES << 8 | self.tables
        if index == STATUS:
            return self.status
        if index == DOUBLE_ERR:
            return self.double_error
        if index == INJECT:
            return self.inject
        if SINGLE_CNT <= index < SINGLE_CNT + STAGES:
            return self.single_count[index - SINGLE_CNT]
        return 0

    def cycle(self, hv_in_valid=0, hv_in_data=0, match=(), access=None, reset=0):
        outputs = self.outputs()

        # reset is the core reset as the banks and tiles see it, after the
        # synchronizer and the register near each tile, so a vector in the
        # next cycle is accepted
        if reset:
            if access is not None:
                raise ValueError("no configuration access is accepted while the core is in reset")
            self.reset()
            return outputs

        # a tile access finishes at the edge after its strobe
        finishing = self.tile_access
        if access is not None and finishing is not None:
            raise ValueError("the previous tile access has not finished on the core side")
        self.tile_access = None

        match = list(match) + [(0, 0, 0)] * (STAGES - len(match))
        tile_outputs = [tile.outputs() for tile in self.tiles]
        tile_inputs = []
        for k in range(STAGES):
            hit, instr, data = match[k]
            vector = self.retime[k]
            tile_inputs.append(TileIn(
                hv_in_valid=int(vector is not None),
                hv_in_data=vector or 0,
                mi_hit=hit,
                mi_instr=instr,
                mi_data=data,
            ))

        # configuration access
        # the core side performs a top register access at the edge that ends
        # this call, and a tile samples its strobe there and acts at the next
        # edge; the caller chooses the edge because the cfg_clk crossing is not
        # modelled cycle-exactly
        counter_cleared = set()
        double_clear = 0
        top_read = None
        if access is not None:
            address = access.addr & 0xFFF
            data = access.data & secded.DATA_MASK
            if address < TILE_SPAN:
                k = address >> 8 & 7
                local = address & 0xFF
                if local < TILE_LOCAL_SPAN:
                    port = tile_inputs[k]
                    port.cfg_addr = local
                    port.cfg_wdata = data
                    self.tile_access = (k, access.write)
                    if not access.write:
                        port.cfg_rd = 1
                    else:
                        # only a write to a word that exists takes the pattern
                        port.cfg_wr = 1
                        if local < self.word_count and self.inject & INJECT_ENABLES:
                            port.cfg_inject = self.inject
                            self.inject = 0
            elif address < TOP_SPAN:
                index = address & 0xFF
                if not access.write:
                    top_read = self.read_top(index)
                elif index == STATUS:
                    self.status_edge(clear=data & 1)
                elif index == DOUBLE_ERR:
                    double_clear = data & 0xFF
                elif index == INJECT:
                    self.inject = data & INJECT_BITS
                elif SINGLE_CNT <= index < SINGLE_CNT + STAGES:
                    counter_cleared.add(index - SINGLE_CNT)

        # retime banks
        out = tile_outputs[-1]
        if out.hv_out_valid:
            self.hv_out_data = out.hv_out_data
        self.out_valid = out.hv_out_valid
        self.retime = [hv_in_data if hv_in_valid else None] + [
            out.hv_out_data if out.hv_out_valid else None for out in tile_outputs[:-1]
        ]

        # tiles
        for tile, port in zip(self.tiles, tile_inputs):
            tile.clock(port)

        # read data, from a tile one edge after the strobe
        if top_read is not None:
            self.rdata = top_read
        elif finishing is not None and not finishing[1]:
            self.rdata = self.tiles[finishing[0]].cfg_rdata
        else:
            self.rdata = 0

        # error collection
        # a pulse is counted at the edge after it, and a write to the counter
        # at that edge wins over the increment
        for k, out in enumerate(tile_outputs):
            if k in counter_cleared:
                self.single_count[k] = 0
            elif out.err_single:
                self.single_count[k] = min(self.single_count[k] + 1, COUNT_MAX)
        raised = sum(out.err_double << k for k, out in enumerate(tile_outputs))
        self.double_error = (self.double_error & ~double_clear | raised) & 0xFF

        return outputs

    def finish(self):
        if self.tile_access is not None:
            self.cycle()

    def read(self, addr):
        self.cycle(access=Access(0, addr))
        self.finish()
        return self.rdata

    def write(self, addr, data):
        self.cycle(access=Access(1, addr, data))
        self.finish()
