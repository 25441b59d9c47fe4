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

# A pixel passes when |t_model - t_float| * 256 <= ENTRY_TOL + 4 * 256 * (spread of t over DELTA),
# in ramp entries. The second term excuses pixels where t is ill-conditioned, near a focal point,
# a tangent of the circles or the conical centre. t_float comes from the user's geometry and
# matrix, so the record builder's rotation, scaling and rounding are checked as well. DELTA is the
# coordinate resolution that the radial squares and the projective division keep. A pixel counts as
# well conditioned when its second term is below one entry.
# Void flags must agree wherever the geometry is not within VOID_MARGIN of its boundary.
ENTRY_TOL = 0.25
DELTA = 2.0 ** -12
VOID_MARGIN = 2.0 ** -12

# The larger root lies on a circle of negative radius. A canvas leaves such a pixel unpainted,
# while the hardware draws the root without testing the radius, so the pixel is not compared.
NEGATIVE_RADIUS = "negative radius"


# ---------------------------------------------------------------------------
# Floating-point geometry
# ---------------------------------------------------------------------------


def radial_t(u, v, geometry):
    (c0, r0, c1, r1) = geometry
    cdx, cdy, dr = c1[0] - c0[0], c1[1] - c0[1], r1 - r0
    pu, pv = u - c0[0], v - c0[1]
    a = cdx * cdx + cdy * cdy - dr * dr
    b = pu * cdx + pv * cdy + r0 * dr
    c = pu * pu + pv * pv - r0 * r0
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
    centre, start, scale = geometry
    angle = (math.atan2(v - centre[1], u - centre[0]) / (2 * math.pi)) % 1.0
    return (angle - start) * scale, 1.0


def linear_t(u, v, geometry):
    p0, p1 = geometry
    dx, dy = p1[0] - p0[0], p1[1] - p0[1]
    return ((u - p0[0]) * dx + (v - p0[1]) * dy) / (dx * dx + dy * dy), 1.0


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def cases(broken):
    scale = 1.0 / 128
    affine = [[scale, 0.0, 0.0], [0.0, scale, 0.0], [0.0, 0.0, 1.0]]
    tilted = [[scale * 0.8, scale * 0.3, -0.2], [-scale * 0.25, scale * 0.9, 0.1], [0.0, 0.0, 1.0]]
    projective = [[scale, 0.0, 0.0], [0.0, scale, 0.0], [0.0015, 0.0005, 0.8]]
    origin = (0, 0)
    out = []

    p0, p1 = (0.2, 0.3), (1.6, 1.1)
    linear = pm.make_linear(tilted, p0, p1, pm.SPREAD_PAD, 0)
    if broken == "linear":
        linear.fields[11] = (linear.fields[11] + 256) & 0xFFFFFF
    out.append(("linear", linear, tilted, origin, linear_t, (p0, p1)))
    out.append(("linear scaled", pm.make_linear(affine, p0, p1, pm.SPREAD_PAD, 0, scale=2.5),
                affine, origin, linear_t, (p0, p1)))
    out.append(("linear projective", pm.make_linear(projective, p0, p1, pm.SPREAD_PAD, 0, 1),
                projective, origin, linear_t, (p0, p1)))

    # gradient 32 pixels long around pixel (3000, 3000): the origin constant is split with k2
    far = [[1.0 / 32, 0.0, -3000.0 / 32], [0.0, 1.0 / 32, -3000.0 / 32], [0.0, 0.0, 1.0]]
    d = (math.sqrt(0.5), math.sqrt(0.5))
    p0, p1 = (-0.5 * d[0], -0.5 * d[1]), (0.5 * d[0], 0.5 * d[1])
    out.append(("linear far", pm.make_linear(far, p0, p1, pm.SPREAD_PAD, 0), far, (2872, 2872),
                linear_t, (p0, p1)))

    geometry = ((0.8, 0.9), 0.1, (1.4, 1.2), 0.35)
    out.append(("radial a>0", pm.make_radial(affine, *geometry, pm.SPREAD_PAD, 0),
                affine, origin, radial_t, geometry))

    geometry = ((1.0, 1.0), 0.05, (1.1, 0.95), 0.9)
    radial = pm.make_radial(tilted, *geometry, pm.SPREAD_PAD, 0)
    if broken == "sign":
        radial.fields[13] ^= pm.RADIAL_NEGATIVE
    out.append(("radial a<0", radial, tilted, origin, radial_t, geometry))
    out.append(("radial a<0 projective", pm.make_radial(projective, *geometry, pm.SPREAD_PAD, 0, 1),
                projective, origin, radial_t, geometry))

    # start circle (0,0) r 0, end circle (100,0) r 100 in pixels, gradient space = pixels / 100
    focal_matrix = [[0.01, 0.0, -0.6], [0.0, 0.01, -1.2], [0.0, 0.0, 1.0]]
    geometry = ((0.0, 0.0), 0.0, (1.0, 0.0), 1.0)
    focal = pm.make_radial(focal_matrix, *geometry, pm.SPREAD_PAD, 0)
    if broken == "focal":
        focal.fields[15] &= ~(1 << 7)
    out.append(("radial a=0 focal", focal, focal_matrix, origin, radial_t, geometry))
    focal_projective = [[0.01, 0.0, -0.6], [0.0, 0.01, -1.2], [0.0004, 0.0002, 0.9]]
    focal = pm.make_radial(focal_projective, *geometry, pm.SPREAD_PAD, 0, 1)
    out.append(("radial a=0 projective", focal, focal_projective, origin, radial_t, geometry))

    geometry = ((0.9, 1.0), 0.125, 1.0)
    conical = pm.make_conical(tilted, *geometry, pm.SPREAD_PAD, 0)
    if broken == "conical":
        conical.fields[9] = (conical.fields[9] + 4096) & 0xFFFF
    out.append(("conical", conical, tilted, origin, conical_t, geometry))
    geometry = ((0.9, 1.0), 0.6, 2.0)
    out.append(("conical projective", pm.make_conical(projective, *geometry, pm.SPREAD_PAD, 0, 1),
                projective, origin, conical_t, geometry))
    return out


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------


def float_uvw(matrix, column, row):
    x, y = column + 0.5, row + 0.5
    return [matrix[r][0] * x + matrix[r][1] * y + matrix[r][2] for r in range(3)]


def check_case(name, record, matrix, origin, geometry_t, geometry, grid, stride):
    ramps = [[0] * 256 for _ in range(4)]
    compared = excluded = failures = 0
    worst = worst_ratio = worst_plain = 0.0
    first = None
    for row in range(origin[1], origin[1] + grid, stride):
        for column in range(origin[0], origin[0] + grid, stride):
            detail = pm.pixel(record, ramps, column, row)
            big_u, big_v, big_w = float_uvw(matrix, column, row)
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
            tolerance = ENTRY_TOL + 4 * 256 * spread
            compared += 1
            t_model = detail["t"] / 65536.0
            error = abs(t_model - t_float) * 256
            if detail["void"] or error > tolerance:
                failures += 1
                if first is None:
                    first = (column, row, "t %.6f float %.6f" % (t_model, t_float),
                             "void %d" % detail["void"])
                continue
            worst = max(worst, error)
            if tolerance < ENTRY_TOL + 1:
                worst_plain = max(worst_plain, error)
            worst_ratio = max(worst_ratio, error / tolerance)
    status = "PASS" if failures == 0 and compared > 0 else "FAIL"
    print("%-24s %s compared %5d excluded %4d failures %4d" % (name, status, compared, excluded, failures))
    print("  worst error %.3f entries (%.3f where well conditioned), %.3f of tolerance"
          % (worst, worst_plain, worst_ratio))
    if first is not None:
        print("  first failure at pixel (%d, %d): %s %s" % first)
    return status == "PASS"


def main(argv):
    parser = argparse.ArgumentParser(description="Compare model t with floating-point geometry")
    parser.add_argument("--break", dest="broken", choices=["linear", "sign", "focal", "conical"],
                        help="spoil one case on purpose; the check must then fail")
    parser.add_argument("--grid", type=int, default=256, help="pixels per side")
    parser.add_argument("--stride", type=int, default=3)
    args = parser.parse_args(argv)
    ok = True
    for name, record, matrix, origin, geometry_t, geometry in cases(args.broken):
        ok &= check_case(name, record, matrix, origin, geometry_t, geometry, args.grid, args.stride)
    print("GEOMETRY %s, tolerance %.2f ramp entries plus conditioning" % ("PASS" if ok else "FAIL", ENTRY_TOL))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
