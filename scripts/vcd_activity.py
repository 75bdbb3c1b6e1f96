# ----------------------------------------------------------------------
# vcd_activity.py
# Toggles and high time of every dumped bit
# ----------------------------------------------------------------------

import re
import sys

# ---------------------------------------------------------------------- header

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def read_header(stream, top):
    scopes = []
    bits_of = {}
    step_ps = 1.0
    pending = ""
    for line in stream:
        pending += " " + line.strip()
        if not pending.rstrip().endswith("$end"):
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", "".join(words[1:-1]))
            step_ps = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            path = ".".join(scopes)
            if path != top and not path.startswith(top + "."):
                continue
            local = path[len(top) + 1:]
            full = f"{local}.{name}" if local else name
            if width == 1 and (len(words) < 7 or words[5] == "$end"):
                names = [full]
            else:
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                else:
                    msb, lsb = width - 1, 0
                step = -1 if msb >= lsb else 1
                names = [f"{full}[{index}]" for index in range(msb, lsb + step, step)]
            bits_of.setdefault(code, []).append(names)
        elif words[0] == "$enddefinitions":
            break
    return bits_of, step_ps


# ---------------------------------------------------------------------- changes

def main():
    if len(sys.argv) != 4:
        sys.exit("usage: vcd_activity.py DUMP TOP_SCOPE TABLE")
    dump, top, table = sys.argv[1:]
    with open(dump) as stream:
        bits_of, step_ps = read_header(stream, top)
        if not bits_of:
            sys.exit(f"vcd_activity: FAIL, no signal under scope {top} in {dump}")
        width_of = {code: max(len(names) for names in groups) for code, groups in bits_of.items()}
        value = {code: ["x"] * width for code, width in width_of.items()}
        since = {code: [0] * width for code, width in width_of.items()}
        toggles = {code: [0] * width for code, width in width_of.items()}
        high = {code: [0] * width for code, width in width_of.items()}
        now = 0

        def change(code, bits, time):
            old, start, count, level = value[code], since[code], toggles[code], high[code]
            for index, bit in enumerate(bits):
                if bit == old[index]:
                    continue
                if old[index] == "1":
                    level[index] += time - start[index]
                if old[index] in "01" and bit in "01":
                    count[index] += 1
                old[index] = bit
                start[index] = time

        for line in stream:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
            elif head in "01xXzZ":
                code = line[1:].strip()
                if code in value:
                    change(code, [head.lower()], now)
            elif head in "bB":
                bits, code = line[1:].split()
                if code in value:
                    width = width_of[code]
                    bits = bits.lower()
                    fill = bits[0] if bits[0] in "xz" else "0"
                    bits = (fill * (width - len(bits)) + bits)[-width:]
                    change(code, list(bits), now)

    end = now
    with open(table, "w") as out:
        out.write(f"# duration_ps {end * step_ps:.0f}\n")
        for code, groups in bits_of.items():
            for index in range(width_of[code]):
                level = high[code][index]
                if value[code][index] == "1":
                    level += end - since[code][index]
                for names in groups:
                    if index < len(names):
                        out.write(f"{names[index]}\t{toggles[code][index]}\t{level * step_ps:.0f}\n")
    print(f"vcd_activity: {sum(len(n) for g in bits_of.values() for n in g)} bits over {end * step_ps / 1000:.1f} ns")


if __name__ == "__main__":
    main()
