"""Writes a random register-port sequence with the model's expected answers.

Line formats read by the testbench:
  S input_active estimator_idle dil_idle demap_idle ncp_idle sampled_en
  E overrun skipped ncp_error
  A write address wdata rdata error
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import registers as reg  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bank = reg.RegisterBank()
    lines = []
    committed = [set(), set()]
    status = [0, 1, 1, 1, 1, 0]

    def access(write, address, wdata=0):
        table = (bank.regs[reg.TABLE_WORD] >> 9) & 1
        word = bank.regs[reg.TABLE_WORD] & 0x1FF
        rdata, error = bank.access(write, address, wdata)
        if write and address == reg.TABLE_CMD and not error and wdata & 1:
            committed[table].add(word)
        lines.append(f"A {int(write)} {address:03x} {wdata:08x} {rdata:08x} {error}")

    def set_status():
        bank.input_active = bool(status[0])
        bank.drained = not status[0] and all(status[1:5])
        bank.sampled_en = status[5]
        lines.append("S " + " ".join(str(v) for v in status[:5]) + f" {status[5]:x}")

    set_status()
    addresses = list(range(0x000, 0x040)) + [0x100, 0x7FF, 0xFFF]
    for _ in range(args.count):
        choice = rng.random()
        if choice < 0.06:
            status = [int(rng.random() < 0.3)] + [int(rng.random() < 0.8) for _ in range(4)]
            status.append(rng.randrange(16))
            set_status()
        elif choice < 0.10:
            flags = [int(rng.random() < 0.5) for _ in range(3)]
            bank.event(*[bool(f) for f in flags])
            lines.append("E " + " ".join(str(f) for f in flags))
        elif choice < 0.25:
            table = rng.randrange(2)
            word = rng.randrange(512)
            if committed[table] and rng.random() < 0.5:
                word = rng.choice(sorted(committed[table]))
            access(True, reg.TABLE_WORD, (table << 9) | word)
            for i in rng.sample(range(8), rng.randrange(1, 9)):
                access(True, reg.TABLE_DATA + i, rng.getrandbits(32))
            access(True, reg.TABLE_CMD, 1)
        elif choice < 0.35:
            table = rng.randrange(2)
            if committed[table]:
                access(True, reg.TABLE_WORD, (table << 9) | rng.choice(sorted(committed[table])))
                access(True, reg.TABLE_CMD, 0)
                for i in range(8):
                    access(False, reg.TABLE_DATA + i)
        elif choice < 0.45:
            access(True, reg.CTRL, rng.randrange(4))
        elif choice < 0.49:
            access(True, reg.TI_DEPTH, rng.randrange(40))
            access(True, reg.CTRL, rng.randrange(4))
            access(False, reg.TI_DEPTH)
        else:
            address = rng.choice(addresses)
            write = rng.random() < 0.5
            wdata = rng.getrandbits(32)
            if address == reg.TABLE_CMD and write and not wdata & 1:
                table = (bank.regs[reg.TABLE_WORD] >> 9) & 1
                word = bank.regs[reg.TABLE_WORD] & 0x1FF
                if word not in committed[table]:
                    write = False
            if address == reg.STATUS and rng.random() < 0.5:
                wdata = rng.randrange(16) << 2
            if address == reg.TI_DEPTH and rng.random() < 0.5:
                wdata = rng.randrange(34) | (rng.getrandbits(26) << 6)
            access(write, address, wdata)

    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
