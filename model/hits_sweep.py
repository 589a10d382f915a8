import random
import sys


def frame_hits(rate, length, symbols, start_frac):
    hits = [symbols] * length
    base = 0
    slip = 0
    frac = start_frac
    wraps = 0
    while wraps < symbols:
        if slip == -1:
            hits[(base + 15) % length] += 1
        step = base + 16 + slip
        wraps += step >= length
        base = step % length
        total = frac + rate
        if total < 0:
            slip, frac = -1, total + (1 << 24)
        else:
            slip, frac = 0, total
    return max(hits)


def main():
    symbols = int(sys.argv[1]) if len(sys.argv) > 1 else 4096
    generator = random.Random(5)
    rates = {-(1 << 23)}
    for quarter in range(8, 400):
        rates.add(-round((1 << 24) * 4 / quarter))
    for _ in range(100):
        rates.add(-generator.randrange(1, 1 << 23))
    worst = (0, None, None)
    for length in (20, 40, 80, 160):
        for rate in sorted(rates):
            for start in (0, 1 << 23):
                hits = frame_hits(rate, length, symbols, start)
                if hits > worst[0]:
                    worst = (hits, rate, length)
    print(f"N = {symbols}: most hits {worst[0]} (rate {worst[1]}, L = {worst[2]}), "
          f"{worst[0] * 15} counts at 15 per slot, limit 65535")


if __name__ == "__main__":
    main()
