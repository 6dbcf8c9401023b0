"""Bit-exact model of the model fitter (fba_fit)."""

# Microprogram of the fitter, one step per entry, as in the RTL table
POINT_PROGRAM = """
LX X; LY X; MUL; ALU clr P
LX Y; LY Y; MUL; ALU P; LY ACC; ALU SR; ST SR
ALU clr MY s16; QSH; ST Q
LX Q; MUL; ALU clr P; ALU SRQ; ST SRQ
LY P; MUL; ALU clr P; ALU SRQQ; ST SRQQ
LY X; MUL; ALU clr P; ALU SXQ; ST SXQ
LY Y; MUL; ALU clr P; ALU SYQ; ST SYQ
LX X; LY U; MUL; ALU clr P; LX Y; LY V; MUL; ALU P; LY ACC; ALU SP; ST SP
LX Q; MUL; ALU clr P; ALU SPQ; ST SPQ
ALU clr X; ALU SX; ST SX; ALU clr Y; ALU SY; ST SY
ALU clr U; ALU SU; ST SU; ALU clr V; ALU SV; ST SV
NEXT
"""

# Entries of the reduced 2x2 system, before the common scaling
_REDUCED = [
    "LX N; LY SR; MUL; ALU clr P s32; LX SX; LY SX; MUL; ALU sub P s32; LX SY; LY SY; MUL; ALU sub P s32",
    "LX N; LY SRQ; MUL; ALU clr P s16; LX SXQ; LY SX; MUL; ALU sub P s16; LX SYQ; LY SY; MUL; ALU sub P s16",
    "LX N; LY SRQQ; MUL; ALU clr P; LX SXQ; LY SXQ; MUL; ALU sub P; LX SYQ; LY SYQ; MUL; ALU sub P",
    "LX N; LY SP; MUL; ALU clr P s32; LX SX; LY SU; MUL; ALU sub P s32; LX SY; LY SV; MUL; ALU sub P s32",
    "LX N; LY SPQ; MUL; ALU clr P s16; LX SXQ; LY SU; MUL; ALU sub P s16; LX SYQ; LY SV; MUL; ALU sub P s16",
]

SOLVE_PROGRAM = "CHKN\n" + "".join(f"{entry}; SCAN\n" for entry in _REDUCED) + "".join(
    f"{entry}; SCALE; ST W{index}\n" for index, entry in enumerate(_REDUCED)) + """
LX W1; LY W1; MUL; ALU clr sub P; LX W0; LY W2; MUL; ALU P; ST E0
ALU clr P; DSH; ALU sub E0; CHKD
LX W3; LY W2; MUL; ALU clr P; LX W4; LY W1; MUL; ALU sub P; ABS clr ACC; DIV A
LX W4; LY W0; MUL; ALU clr P; LX W3; LY W1; MUL; ALU sub P; ABS clr ACC; DIV K
ALU clr SU s40; LX A; LY SX; MUL; ALU sub P s16; LX K; LY SXQ; MUL; ALU sub P; ABS clr ACC; DIV TX
ALU clr SV s40; LX A; LY SY; MUL; ALU sub P s16; LX K; LY SYQ; MUL; ALU sub P; ABS clr ACC; DIV TY
END
"""

STEP_CYCLES = {"MUL": 65, "ALU": 3, "ABS": 3, "QSH": 30, "SCAN": 44, "SCALE": 44, "DSH": 15, "DIV": 28}

WIDTHS = {
    "X": 14, "Y": 14, "U": 8, "V": 8, "Q": 16,
    "SX": 22, "SY": 22, "SU": 16, "SV": 16, "SR": 34, "SRQ": 50, "SRQQ": 65,
    "SP": 29, "SPQ": 45, "SXQ": 37, "SYQ": 37,
    "W0": 31, "W1": 31, "W2": 31, "W3": 31, "W4": 31,
    "E0": 64,
    "A": 22, "K": 22, "TX": 25, "TY": 25,
}

SUMS = ("SX", "SY", "SU", "SV", "SR", "SRQ", "SRQQ", "SP", "SPQ", "SXQ", "SYQ")

ACC_BITS = 75
S_ONE = 1 << 24
RANGE_LIMIT = {"A": 1 << 20, "K": 1 << 20, "TX": 1 << 23, "TY": 1 << 23}


def _parse(text):
    steps = []
    for line in text.strip().splitlines():
        for item in line.split(";"):
            words = item.split()
            if not words:
                continue
            shift = 0
            names = []
            for word in words[1:]:
                if word[0] == "s" and word[1:].isdigit():
                    shift = int(word[1:])
                elif word not in ("clr", "sub"):
                    names.append(word)
            steps.append({
                "op": words[0],
                "name": names[0] if names else None,
                "shift": shift,
                "clear": "clr" in words,
                "subtract": "sub" in words,
            })
    return steps


POINT_STEPS = _parse(POINT_PROGRAM)
SOLVE_STEPS = _parse(SOLVE_PROGRAM)


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class _Fitter:
    def __init__(self, cfg):
        self.cfg = cfg
        self.reg = {name: 0 for name in WIDTHS}
        self.empty = True
        self.count = 0
        self.acc = 0
        self.mx = 0
        self.my = 0
        self.product = 0
        self.negative = False
        self.scale = 0
        self.failed = False
        self.reason = 0
        self.cycles = 0

    def read(self, name):
        if name == "P":
            return self.product
        if name == "ACC":
            return self.acc
        if name == "MY":
            return self.my
        if name == "N":
            return self.count
        if name in SUMS and self.empty:
            return 0
        return self.reg[name]

    def divide(self, target):
        time_shift = target in ("TX", "TY")
        acc = self.acc & ((1 << 64) - 1)
        if time_shift:
            remainder = acc >> 48
            shifter = (acc >> 23) & ((1 << 25) - 1)
            divisor = self.count
        else:
            remainder = acc
            shifter = 0
            divisor = self.reg["E0"] & ((1 << 64) - 1)
        overflow = remainder >= divisor
        for _ in range(25):
            trial = ((remainder << 1) & ((1 << 64) - 1)) | (shifter >> 24)
            fits = trial >= divisor
            remainder = trial - divisor if fits else trial
            shifter = ((shifter << 1) & ((1 << 25) - 1)) | int(fits)
        rounded = (shifter + 1) >> 1
        if overflow or rounded > RANGE_LIMIT[target]:
            return False
        self.reg[target] = wrap(-rounded if self.negative else rounded, WIDTHS[target])
        return True

    def run(self, steps):
        """Runs steps until NEXT or END; returns False when the fit ends."""
        for step in steps:
            op = step["op"]
            name = step["name"]
            self.cycles += STEP_CYCLES.get(op, 1)
            if op == "LX":
                self.mx = wrap(self.read(name), 37)
            elif op == "LY":
                self.my = wrap(self.read(name), 65)
            elif op == "MUL":
                self.product = wrap(self.mx * self.my, ACC_BITS)
            elif op in ("ALU", "ABS"):
                source = wrap(self.read(name) << step["shift"], ACC_BITS)
                base = 0 if step["clear"] else self.acc
                subtract = step["subtract"]
                if op == "ABS":
                    self.negative = source < 0
                    subtract = self.negative
                self.acc = wrap(base - source if subtract else base + source, ACC_BITS)
            elif op == "ST" and name == "Q":
                bits = self.acc & ((1 << ACC_BITS) - 1)
                self.reg["Q"] = 0xFFFF if bits >> 16 else bits
            elif op == "ST":
                self.reg[name] = wrap(self.acc, WIDTHS[name])
            elif op == "QSH":
                self.acc >>= 2 * self.cfg["norm"]
            elif op == "SCAN":
                needed = 0
                while wrap(self.acc, 31) != self.acc:
                    self.acc >>= 1
                    needed += 1
                self.scale = max(self.scale, needed)
            elif op == "SCALE":
                self.acc >>= self.scale
            elif op == "DSH":
                self.acc >>= self.cfg["det_shift"]
            elif op == "CHKN":
                if self.count < self.cfg["min_points"]:
                    return self.fail(1)
            elif op == "CHKD":
                if self.acc >= 0:
                    return self.fail(2)
            elif op == "DIV":
                if not self.divide(name):
                    return self.fail(3)
            elif op == "NEXT":
                self.empty = False
                return True
            elif op == "END":
                return False
        return True

    def fail(self, reason):
        self.failed = True
        self.reason = reason
        return False


def fit(points, cfg):
    """Fits s, k, tx, ty to the point list; the last point carries pt_last.

    points: sequence of dicts with x, y (full-resolution position), vx, vy (signed vector)
    and ok, in the order the matcher sends them. Returns the register values the fitter
    presents with done: s, k, tx, ty as signed integers, failed, reason and valid_points,
    and the cycles from the acceptance of the last point to done.
    """
    fitter = _Fitter(cfg)
    for point in points:
        fitter.cycles = 1
        if point["ok"]:
            fitter.count = (fitter.count + 1) & 0xFF
            fitter.reg["X"] = wrap((point["x"] & 0x1FFF) - (cfg["center_x"] & 0x1FFF), 14)
            fitter.reg["Y"] = wrap((point["y"] & 0x1FFF) - (cfg["center_y"] & 0x1FFF), 14)
            fitter.reg["U"] = wrap(point["vx"], 8)
            fitter.reg["V"] = wrap(point["vy"], 8)
            fitter.run(POINT_STEPS)
    fitter.run(SOLVE_STEPS)
    return {
        "s": S_ONE + fitter.reg["A"],
        "k": fitter.reg["K"],
        "tx": fitter.reg["TX"],
        "ty": fitter.reg["TY"],
        "failed": int(fitter.failed),
        "reason": fitter.reason,
        "valid_points": fitter.count,
        "cycles": fitter.cycles,
    }


def point_cycles():
    """Cycles the fitter is busy (pt_ready low) after accepting a valid point."""
    return sum(STEP_CYCLES.get(step["op"], 1) for step in POINT_STEPS)


def fit_cycles(n_points=None, last_ok=True):
    """Clock edges from the acceptance of the last point to the first edge that sees done,
    for a fit that succeeds.

    The count does not depend on the number of points, because every point before the
    last is processed while the matcher works on the next one.
    """
    solve = sum(STEP_CYCLES.get(step["op"], 1) for step in SOLVE_STEPS)
    return 1 + solve + (point_cycles() if last_ok else 0)
