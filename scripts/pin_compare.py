import argparse
import re
import sys


def read_pins(path):
    """DIEAREA and every pin's name, shape, layer and placement, in file order."""
    die = None
    pins = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("PINS "):
                inside = True
            elif inside and line.startswith("END PINS"):
                break
            elif inside:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    pins.append([name.group(1)])
                elif pins and re.search(r"\b(LAYER|PLACED|FIXED)\b", line):
                    pins[-1].append(" ".join(line.strip().rstrip(";").split()))
    return die, pins


def main():
    parser = argparse.ArgumentParser(description="Compares the outline and pins of two DEF files.")
    parser.add_argument("reference")
    parser.add_argument("design")
    args = parser.parse_args()

    reference_die, reference = read_pins(args.reference)
    die, pins = read_pins(args.design)
    failures = 0
    if die is None or die != reference_die:
        print(f"FAIL outline {die} against {reference_die}")
        failures += 1
    if not pins or [pin[0] for pin in pins] != [pin[0] for pin in reference]:
        print(f"FAIL pin order: {len(pins)} pins against {len(reference)}")
        failures += 1
    changed = [(pin, other) for pin, other in zip(pins, reference) if pin != other]
    for pin, other in changed[:10]:
        print(f"FAIL {' '.join(pin)} against {' '.join(other)}")
    failures += len(changed)
    print(f"{len(pins)} pins, {len(changed)} changed; {die}")
    print("pin_compare: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
