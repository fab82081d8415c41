#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_liberty_agreement.py : vma Liberty views against the flat netlist
# -----------------------------------------------------------------------------

import sys

from check_flat_timing import CORNERS, fail, inputs, parser, session

PERCENT = 3.0
FLOOR_NS = 0.050


# Every port figure of the top, flat and by model, at each corner. A figure
# that only one of the two has is a disagreement too.
def main():
    arguments = parser()
    arguments.add_argument("--views", help="folder of vma_{slow,typ,fast}.lib in place of the routed views")
    options = arguments.parse_args()
    failed = False
    for corner in CORNERS:
        files = inputs("liberty_agreement", corner, options.interim, options.views)
        _, _, flat = session("liberty_agreement", corner, "flat", files, options.label, True)
        _, _, model = session("liberty_agreement", corner, "model", files, options.label, True)
        if not flat:
            fail("liberty_agreement", f"no port figure in the flat session at {corner}")

        worst = None
        outside = []
        for key in sorted(set(flat) | set(model)):
            if key not in flat or key not in model:
                outside.append((key, flat.get(key), model.get(key), None))
                continue
            difference = model[key] - flat[key]
            allowed = max(PERCENT / 100.0 * abs(flat[key]), FLOOR_NS)
            excess = abs(difference) - allowed
            if worst is None or excess > worst[3]:
                worst = (key, flat[key], model[key], excess)
            if excess > 0:
                outside.append((key, flat[key], model[key], excess))

        for key, flat_value, model_value, _ in outside[:10]:
            port, kind, side = key
            print(f"{corner} {port} {kind} {side}: flat {flat_value} ns, model {model_value} ns")
        key, flat_value, model_value, excess = worst
        print(f"{corner}: {len(flat)} figures compared, largest excess over the tolerance {excess * 1e3:.1f} ps "
              f"at {' '.join(key)} (flat {flat_value:.3f} ns, model {model_value:.3f} ns)")
        verdict = "PASS" if not outside else "FAIL"
        failed |= verdict == "FAIL"
        print(f"CHECK liberty_disagreements_{corner} {len(outside)} 0 {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
