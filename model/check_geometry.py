#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_geometry.py
# Model sweep parameter against floating-point geometry
# ---------------------------------------------------------------------------

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import paint_model as pm  # noqa: E402

# A pixel passes when |t_model - t_float| <= ABS_TOL + REL_TOL |t_float| + 4 (spread of t over DELTA).
# The last term excuses pixels where t is ill-conditioned, near a focal point or the conical seam.
# Void flags must agree wherever the geometry is not within VOID_MARGIN of its boundary.
ABS_TOL = 2.0 ** -10
REL_TOL = 2.0 ** -12
DELTA = 2.0 ** -14
VOID_MARGIN = 2.0 ** -12

# The larger root lies on a circle of negative radius. A canvas leaves such a pixel unpainted,
# while the hardware draws the root without testing the radius, so the pixel is not compared.
NEGATIVE_RADIUS = "negative radius"


# ---------------------------------------------------------------------------
# Floating-point geometry
# ---------------------------------------------------------------------------


def radial_t(u, v, geometry):
    (cdx, cdy), r0, dr = geometry
    a = cdx * cdx + cdy * cdy - dr * dr
    b = u * cdx + v * cdy + r0 * dr
    c = u * u + v * v - r0 * r0
    if abs(a) < 1e-12:
        if b == 0:
            return None, 0.0
        t = c / (2 * b)
        return (t if r0 + t * dr > 0 else None), b
    disc = b * b - a * c
    if disc < 0:
        return None, disc
    t = max((b + math.sqrt(disc)) / a, (b - math.sqrt(disc)) / a)
    return (t if r0 + t * dr >= 0 else NEGATIVE_RADIUS), disc


def conical_t(u, v, geometry):
    start, scale = geometry
    angle = (math.atan2(v, u) / (2 * math.pi)) % 1.0
    return (angle - start) * scale, 1.0


def linear_t(u, v, geometry):
    (k0, k1, k2) = geometry
    return k0 * u + k1 * v + k2, 1.0


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def cases(broken):
    scale = 1.0 / 128
    affine = [[scale, 0.0, 0.0], [0.0, scale, 0.0], [0.0, 0.0, 1.0]]
    tilted = [[scale * 0.8, scale * 0.3, -0.2], [-scale * 0.25, scale * 0.9, 0.1], [0.0, 0.0, 1.0]]
    projective = [[scale, 0.0, 0.0], [0.0, scale, 0.0], [0.0015, 0.0005, 0.8]]
    out = []

    p0, p1 = (0.2, 0.3), (1.6, 1.1)
    dx, dy = p1[0] - p0[0], p1[1] - p0[1]
    norm = dx * dx + dy * dy
    lin = (dx / norm, dy / norm, -(p0[0] * dx + p0[1] * dy) / norm)
    out.append(("linear", pm.make_linear(tilted, p0, p1, pm.SPREAD_PAD, 0), linear_t, lin))
    out.append(("linear projective", pm.make_linear(projective, p0, p1, pm.SPREAD_PAD, 0, 1),
                linear_t, lin))

    c0, r0, c1, r1 = (0.8, 0.9), 0.1, (1.4, 1.2), 0.35
    out.append(("radial a>0", pm.make_radial(affine, c0, r0, c1, r1, pm.SPREAD_PAD, 0),
                radial_t, ((c1[0] - c0[0], c1[1] - c0[1]), r0, r1 - r0)))

    c0, r0, c1, r1 = (1.0, 1.0), 0.05, (1.1, 0.95), 0.9
    out.append(("radial a<0", pm.make_radial(tilted, c0, r0, c1, r1, pm.SPREAD_PAD, 0),
                radial_t, ((c1[0] - c0[0], c1[1] - c0[1]), r0, r1 - r0)))
    out.append(("radial a<0 projective",
                pm.make_radial(projective, c0, r0, c1, r1, pm.SPREAD_PAD, 0, 1),
                radial_t, ((c1[0] - c0[0], c1[1] - c0[1]), r0, r1 - r0)))

    # start circle (0,0) r 0, end circle (100,0) r 100 in pixels, gradient space = pixels / 100
    focal_matrix = [[0.01, 0.0, -0.6], [0.0, 0.01, -1.2], [0.0, 0.0, 1.0]]
    focal = pm.make_radial(focal_matrix, (0.0, 0.0), 0.0, (1.0, 0.0), 1.0, pm.SPREAD_PAD, 0)
    if broken == "focal":
        focal.fields[15] &= ~(1 << 7)
    out.append(("radial a=0 focal", focal, radial_t, ((1.0, 0.0), 0.0, 1.0)))

    conical = pm.make_conical(tilted, (0.9, 1.0), 0.125, 1.0, pm.SPREAD_PAD, 0)
    if broken == "conical":
        conical.fields[9] = (conical.fields[9] + 4096) & 0xFFFFFF
    out.append(("conical", conical, conical_t, (0.125, 1.0)))
    out.append(("conical projective",
                pm.make_conical(projective, (0.9, 1.0), 0.6, 2.0, pm.SPREAD_PAD, 0, 1),
                conical_t, (0.6, 2.0)))
    return out


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------


def float_uv(matrix, column, row):
    x, y = column + 0.5, row + 0.5
    big = [matrix[r][0] * x + matrix[r][1] * y + matrix[r][2] for r in range(3)]
    return big


def check_case(name, record, geometry_t, geometry, grid, stride):
    matrix = pm.matrix_of_record(record)
    ramps = [[0] * 256 for _ in range(4)]
    compared = excluded = failures = 0
    worst = 0.0
    first = None
    for row in range(0, grid, stride):
        for column in range(0, grid, stride):
            detail = pm.pixel(record, ramps, column, row)
            big_u, big_v, big_w = float_uv(matrix, column, row)
            if record.projective:
                if big_w <= VOID_MARGIN:
                    excluded += 1
                    continue
                u, v = big_u / big_w, big_v / big_w
            else:
                u, v = big_u, big_v
            t_float, margin = geometry_t(u, v, geometry)
            if abs(margin) < VOID_MARGIN or t_float is NEGATIVE_RADIUS:
                excluded += 1
                continue
            if t_float is None:
                compared += 1
                if not detail["void"]:
                    failures += 1
                    first = first or (column, row, "void expected", detail["t"] / 65536.0)
                continue
            around = [geometry_t(u + du, v + dv, geometry)[0]
                      for du, dv in ((DELTA, 0), (-DELTA, 0), (0, DELTA), (0, -DELTA))]
            if any(t is None or t is NEGATIVE_RADIUS for t in around):
                excluded += 1
                continue
            spread = max(abs(t - t_float) for t in around)
            tolerance = ABS_TOL + REL_TOL * abs(t_float) + 4 * spread
            compared += 1
            t_model = detail["t"] / 65536.0
            error = abs(t_model - t_float)
            if detail["void"] or error > tolerance:
                failures += 1
                if first is None:
                    first = (column, row, "t %.6f float %.6f" % (t_model, t_float),
                             "void %d" % detail["void"])
                continue
            worst = max(worst, error / tolerance)
    status = "PASS" if failures == 0 and compared > 0 else "FAIL"
    print("%-24s %s compared %5d excluded %4d failures %4d worst error/tolerance %.3f"
          % (name, status, compared, excluded, failures, worst))
    if first is not None:
        print("  first failure at pixel (%d, %d): %s %s" % first)
    return status == "PASS"


def main(argv):
    parser = argparse.ArgumentParser(description="Compare model t with floating-point geometry")
    parser.add_argument("--break", dest="broken", choices=["focal", "conical"],
                        help="spoil one case on purpose; the check must then fail")
    parser.add_argument("--grid", type=int, default=256, help="pixels per side")
    parser.add_argument("--stride", type=int, default=3)
    args = parser.parse_args(argv)
    ok = True
    for name, record, geometry_t, geometry in cases(args.broken):
        ok &= check_case(name, record, geometry_t, geometry, args.grid, args.stride)
    print("GEOMETRY %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
