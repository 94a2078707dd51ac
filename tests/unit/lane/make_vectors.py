import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import lane  # noqa: E402

# symbol hand-off to the first pd_data sample that the symbol changes
SYMBOL_TO_PD = 1 + lane.SHAPER_STAGES + lane.PREDISTORTER_STAGES


def rrc_coefficients(taps, rolloff=0.35, scale=0.9):
    """Root-raised-cosine taps at two samples per symbol, in Q1.15, polyphase order."""
    span = 2 * taps
    values = []
    for n in range(span):
        t = (n - (span - 1) / 2) / 2
        if abs(t) < 1e-9:
            h = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(t) - 1 / (4 * rolloff)) < 1e-9:
            h = rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                          + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            h = (math.sin(math.pi * t * (1 - rolloff)) + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff))) \
                / (math.pi * t * (1 - (4 * rolloff * t) ** 2))
        values.append(h)
    peak = max(abs(v) for v in values)
    return [int(round(v / peak * scale * 32767)) for v in reversed(values)]


def gain_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


class Scenario:
    def __init__(self, args):
        self.args = args
        self.rng = random.Random(args.seed)
        self.model = lane.LaneModel(args.taps)
        self.words = []
        self.word_head = 0
        self.stimulus = []
        self.expected = []
        self.collisions = [0, 0]
        self.align_cycle = None

    def request(self, en=0, we=0, addr=0, data=0):
        return {"lrb_en": en, "lrb_we": we, "lrb_addr": addr, "lrb_wdata": data & 0xFFFFFFFF}

    def run(self):
        args = self.args
        rng = self.rng
        taps = args.taps
        script = []

        # configuration
        points = [((rng.randrange(-2048, 2048) & 0xFFF) << 16) | (rng.randrange(-2048, 2048) & 0xFFF) for _ in range(16)]
        for i, point in enumerate(points):
            script.append(self.request(1, 1, lane.ADDR_CONST + i, point))
        coefficients = rrc_coefficients(taps)
        if args.hot:
            coefficients = [rng.randrange(-32768, 32768) for _ in range(2 * taps)]
        for k, value in enumerate(coefficients):
            script.append(self.request(1, 1, lane.ADDR_COEF + k, value))
        script.append(self.request(1, 1, lane.ADDR_INDEX_SHIFT, args.index_shift))
        script.append(self.request(1, 1, lane.ADDR_SKEW, args.skew_write))
        for table in range(2):
            for index in range(256):
                if table == 0:
                    word = gain_word(16384 + rng.randrange(-6000, 6000), rng.randrange(-6000, 6000))
                else:
                    word = gain_word(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000))
                if rng.random() < 0.03:
                    word = rng.getrandbits(32)
                script.append(self.request(1, 1, table * 256 + index, word))
        script.append(self.request(1, 1, lane.ADDR_CTRL, args.modulation | 4))
        configured = len(script)

        # one word of every modulation ahead of the alignment
        for _ in range(4 * args.cycles // 16 + 64):
            self.words.append(rng.getrandbits(32))

        pd_on = configured + 200
        align_at = configured + 400
        starve_from = args.cycles // 2
        disable_from = args.cycles // 2 + 600
        for n in range(args.cycles):
            align_start = int(n == align_at)
            if align_start:
                self.align_cycle = n

            # input offers, with a starved window and a disabled window
            offer = rng.random() < 0.8
            if starve_from <= n < starve_from + 300:
                offer = False

            # bus traffic
            if n < len(script):
                req = script[n]
            elif n == pd_on:
                req = self.request(1, 1, lane.ADDR_CTRL, args.modulation | 4 | 8)
            elif n == disable_from:
                req = self.request(1, 1, lane.ADDR_CTRL, args.modulation | 8)
            elif n == disable_from + 100:
                req = self.request(1, 1, lane.ADDR_CTRL, ((args.modulation + 1) % 3) | 4 | 8)
            elif n > pd_on and rng.random() < 0.35:
                req = self.random_request(n)
            else:
                req = self.request()

            word = self.words[self.word_head] if self.word_head < len(self.words) else 0
            in_valid = int(offer and self.word_head < len(self.words))
            out = self.model.step(in_valid=in_valid, in_data=word, align_start=align_start, **req)
            if in_valid and out["in_ready"]:
                self.word_head += 1
            self.stimulus.append((align_start, int(offer), req))
            self.expected.append(out)

    def random_request(self, n):
        rng = self.rng
        choice = rng.random()
        if choice < 0.25:
            # a write that meets the predistorter read on the same address
            table = rng.randrange(2)
            addr = self.model.collision_index(table)
            self.collisions[table] += 1
            return self.request(1, 1, table * 256 + addr, self.table_word())
        if choice < 0.4:
            return self.request(1, 1, rng.randrange(512), self.table_word())
        if choice < 0.5:
            return self.request(1, 1, lane.ADDR_STATUS, 1)
        if choice < 0.55:
            return self.request(1, 1, 0x204 + rng.randrange(12), rng.getrandbits(32))
        addresses = [rng.randrange(512), lane.ADDR_CTRL, lane.ADDR_SKEW, lane.ADDR_INDEX_SHIFT, lane.ADDR_STATUS,
                     lane.ADDR_CONST + rng.randrange(16), lane.ADDR_COEF + rng.randrange(16), rng.randrange(0x200, 0x400)]
        return self.request(1, 0, rng.choice(addresses))

    def table_word(self):
        rng = self.rng
        return gain_word(rng.randrange(-12000, 24000), rng.randrange(-12000, 12000))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "stimulus.txt", "w") as f:
            for align_start, offer, req in self.stimulus:
                f.write(f"{align_start:x} {offer:x} {req['lrb_en']:x} {req['lrb_we']:x} {req['lrb_addr']:03x} {req['lrb_wdata']:08x}\n")
        with open(folder / "expected.txt", "w") as f:
            for out in self.expected:
                f.write(f"{out['in_ready']:x} {out['pd_valid']:x} {out['pd_data']:06x} "
                        f"{out['lrb_rvalid']:x} {out['lrb_rdata']:08x} {out['lrb_rmask']:08x}\n")
        with open(folder / "words.txt", "w") as f:
            for word in self.words:
                f.write(f"{word:08x}\n")
        skew = min(self.args.skew_write, lane.MAX_SKEW)
        with open(folder / "meta.txt", "w") as f:
            f.write(f"{len(self.stimulus):x} {len(self.words):x} {self.align_cycle:x} {skew:x} {SYMBOL_TO_PD:x}\n")
        print(f"vectors: {len(self.stimulus)} cycles, {self.word_head} words taken, "
              f"collisions table0 {self.collisions[0]} table1 {self.collisions[1]}, "
              f"underflow events {self.model.underflow_events}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--modulation", type=int, default=0)
    parser.add_argument("--skew-write", type=int, default=0)
    parser.add_argument("--index-shift", type=int, default=15)
    parser.add_argument("--hot", action="store_true", help="random full-scale coefficients, to saturate")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    scenario = Scenario(args)
    scenario.run()
    scenario.write(args.out)


if __name__ == "__main__":
    main()
