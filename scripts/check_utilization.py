#!/usr/bin/env python3
import argparse
import sys

import layout


def utilization(design):
    """Standard-cell area and row area. The cells are the kit's CORE cells, tie cells and well taps among
    them; fill and decap (CORE SPACER) and macros do not count. The floorplan cuts the rows at each macro's
    halo, so the rows of the DEF lie outside the keep-outs."""
    cells = 0.0
    for component in design.components.values():
        if design.is_standard_cell(component):
            macro = design.macros[component.master]
            cells += macro.width * macro.height
    rows = sum(width * height for _, _, width, height in design.rows)
    if rows <= 0:
        raise layout.CheckError(f"{design.path}: no rows")
    return cells, rows


def band(settings):
    """The level's utilization_band {low high}, as shares."""
    values = layout.tcl_list(layout.setting(settings, "utilization_band"))
    if len(values) != 2:
        raise layout.CheckError(f"utilization_band holds {len(values)} values, not low and high")
    try:
        low, high = (float(value) for value in values)
    except ValueError:
        raise layout.CheckError(f"utilization_band {{{' '.join(values)}}} holds a value that is not a number")
    if not 0.0 <= low < high <= 1.0:
        raise layout.CheckError(f"utilization_band {{{low} {high}}} is not a band of shares")
    return low, high


def percent(share):
    return f"{round(100 * share, 3):g}"


def judge(share, low, high, placed):
    """Whether the share meets the band, and the bound that it was judged against."""
    if placed:
        return share <= high, f"at most {percent(high)}%, the band's ceiling"
    return low <= share <= high, f"{percent(low)} to {percent(high)}%"


def main():
    parser = argparse.ArgumentParser(description="utilization outside macro keep-outs")
    layout.common_arguments(parser)
    parser.add_argument("--placed", action="store_true",
                        help="a placed design: judge against the band's ceiling only")
    args = parser.parse_args()
    try:
        low, high = band(layout.read_settings(args.level))
        design = layout.Design(args.def_path, layout.read_lefs(args.lef))
        cells, rows = utilization(design)
    except (layout.CheckError, ValueError) as error:
        print(f"FAIL utilization {args.level}: {error}")
        return 1
    share = cells / rows
    met, bound = judge(share, low, high, args.placed)
    verdict = "PASS" if met else "FAIL"
    print(f"{verdict} utilization {args.level}, {'placed' if args.placed else 'final'}: {cells:.0f} um2 of cells "
          f"in {rows:.0f} um2 of rows, {100 * share:.1f}% against {bound}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
