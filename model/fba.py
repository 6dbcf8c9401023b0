"""Job sequencer of the focus-bracket alignment block, bit-exact with the RTL."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

JOB_REF = 0
JOB_ANALYZE = 1
JOB_WARP = 2
JOB_ALIGN = 3

S_MIN = 0x00F0_0000
S_MAX = 0x0110_0000
K_MIN = -0x0010_0000
K_MAX = 0x0010_0000
T_MIN = -0x0080_0000
T_MAX = 0x0080_0000

REASON_NONE = 0
REASON_FEW_POINTS = 1
REASON_SINGULAR = 2
REASON_RANGE = 3


def unit(name, function):
    """Return a unit model function, or stop with the name of the one missing."""
    import importlib
    try:
        module = importlib.import_module("fba_model." + name)
    except ImportError as error:
        raise SystemExit(f"model/fba_model/{name}.py is missing or does not import: {error}")
    if not hasattr(module, function):
        raise SystemExit(f"model/fba_model/{name}.py has no function {function}()")
    return getattr(module, function)


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


def model_in_range(model):
    return (S_MIN <= signed32(model["s"]) <= S_MAX
            and K_MIN <= signed32(model["k"]) <= K_MAX
            and T_MIN <= signed32(model["tx"]) <= T_MAX
            and T_MIN <= signed32(model["ty"]) <= T_MAX)


def norm_in_range(cfg):
    """max|dx|^2 + max|dy|^2 < 4^N over the frame's pixels."""
    max_dx = max(abs(cfg["center_x"]), abs(cfg["width"] - 1 - cfg["center_x"]))
    max_dy = max(abs(cfg["center_y"]), abs(cfg["height"] - 1 - cfg["center_y"]))
    return max_dx * max_dx + max_dy * max_dy < (1 << (2 * cfg["norm"]))


# Band rule: refuse where a bound on the band's demand reaches 50 columns (the warp unit's
# section Band demand of a model). For N = 12 to 14 the bound follows from the three bits of
# (fx^2 + fy^2) / 4^N below its top and two bits of |k| / 2^20, and the model is refused when
# (b + 1)^2 (a + 1)^3 reaches the limit. No other N can reach it.
BAND_LIMITS = {12: 2110, 13: 528, 14: 132}


def band_in_range(cfg, model):
    """True unless the band rule refuses the model; the other rules are checked apart."""
    limit = BAND_LIMITS.get(cfg["norm"])
    if limit is None:
        return True
    far_x = max(cfg["center_x"], cfg["width"] - 1 - cfg["center_x"])
    far_y = max(cfg["center_y"], cfg["height"] - 1 - cfg["center_y"])
    a = ((far_x * far_x + far_y * far_y) >> (2 * cfg["norm"] - 3)) & 7
    k = signed32(model["k"])
    magnitude = -k - 1 if k < 0 else k
    b = 3 if magnitude >= 1 << 20 else (magnitude >> 18) & 3
    return (b + 1) ** 2 * (a + 1) ** 3 < limit


def warp_in_range(cfg, model, rule="1.2"):
    """The range check ahead of a warp; rule 1.1 is the check of release 1.1, without the band rule."""
    accepted = model_in_range(model) and norm_in_range(cfg)
    return accepted and (rule == "1.1" or band_in_range(cfg, model))


def cfg_model(cfg):
    return {name: signed32(cfg["model_" + name]) for name in ("s", "k", "tx", "ty")}


def new_result(cfg):
    return {
        "fit_failed": 0,
        "fit_reason": REASON_NONE,
        "range_error": 0,
        "valid_points": 0,
        "model": cfg_model(cfg),
        "planes": {},
        "points": None,
        "warped": False,
    }


def run_pyramid(frames, cfg, source, result):
    pyramid = unit("pyr", "pyramid")
    luma = frames[source + "_y"][: cfg["height"], : cfg["width"]] & 0x3FF
    level1, level2 = pyramid(luma.astype("uint16"))
    frames[source + "_l1"] = level1
    frames[source + "_l2"] = level2
    result["planes"][source + "_l1"] = level1
    result["planes"][source + "_l2"] = level2


def run_analyze(frames, cfg, result):
    match = unit("match", "match")
    fit = unit("fit", "fit")
    run_pyramid(frames, cfg, "cap", result)
    masked = {name: frames[name] & 0x3FF for name in ("ref_l1", "ref_l2", "cap_l1", "cap_l2")}
    points = match(masked["ref_l1"], masked["ref_l2"], masked["cap_l1"], masked["cap_l2"], cfg)
    result["points"] = points
    fitted = fit(points, cfg)
    result["valid_points"] = fitted["valid_points"]
    if fitted["failed"]:
        result["fit_failed"] = 1
        result["fit_reason"] = fitted["reason"]
        return False
    result["model"] = {name: signed32(fitted[name]) for name in ("s", "k", "tx", "ty")}
    return True


def run_warp(frames, cfg, model, result):
    if not warp_in_range(cfg, model):
        result["range_error"] = 1
        return
    warp = unit("warp", "warp")
    luma = frames["cap_y"][: cfg["height"], : cfg["width"]] & 0x3FF
    chroma = frames["cap_c"][: cfg["height"] // 2, : cfg["width"]] & 0x3FF
    out_y, out_c = warp(luma.astype("uint16"), chroma.astype("uint16"), model, cfg)
    frames["out_y"] = out_y
    frames["out_c"] = out_c
    result["planes"]["out_y"] = out_y
    result["planes"]["out_c"] = out_c
    result["warped"] = True


def run_job(frames, cfg):
    """Run one job on the frames (a dict of planes, updated in place) and return its result."""
    result = new_result(cfg)
    job = cfg["job"]
    if job == JOB_REF:
        run_pyramid(frames, cfg, "ref", result)
    elif job == JOB_ANALYZE:
        run_analyze(frames, cfg, result)
    elif job == JOB_WARP:
        run_warp(frames, cfg, result["model"], result)
    elif job == JOB_ALIGN:
        if run_analyze(frames, cfg, result):
            run_warp(frames, cfg, result["model"], result)
    else:
        raise ValueError(f"job code {job}")
    return result


def strip_widths(width):
    """Fetched widths of the pyramid's strips across a row."""
    return [columns for _, columns, _, _ in unit("pyr", "strips")(width)]


def pyramid_pixels(width, height):
    """PYR_PIXELS of a pyramid pass over a frame."""
    return unit("pyr", "accepted_pixels")(width, height)


def projected_12mp_cycles(pass1_rate, match_cycles_per_point, fit_cycles, pass2_rate):
    """Cycles of one 4000x3000 capture, from the workload's measured phases.

    pyramid: every strip's fetched width x 3000 rows at the pass-1 rate
    matching: a 12 x 9 grid at the measured cycles per point
    fit: as measured
    warp: 12,000,000 pixels at the pass-2 rate
    """
    pyramid = sum(strip_widths(4000)) * 3000 / pass1_rate
    matching = 12 * 9 * match_cycles_per_point
    warp = 12_000_000 / pass2_rate
    return int(math.ceil(pyramid + matching + fit_cycles + warp))


if __name__ == "__main__":
    widths = strip_widths(4000)
    print(f"{len(widths)} strips, {sum(widths)} pixels a row")
    print("plan figures:", projected_12mp_cycles(4.0, 1350, 2000, 4.0))
