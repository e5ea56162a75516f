#!/usr/bin/env python3
"""Sign-off configurations of two speed grades held to each other"""

import argparse
import json
import re
import sys
import tomllib

PERIOD_SETTING = re.compile(r"^\s*set\s+::core_clk_period\s+([0-9.]+)", re.M)


def differences(first, second, path=""):
    if isinstance(first, dict) and isinstance(second, dict):
        found = []
        for key in sorted(set(first) | set(second)):
            where = f"{path}.{key}" if path else key
            if key not in first or key not in second:
                found.append(f"{where} only in {'the first' if key in first else 'the second'}")
            else:
                found += differences(first[key], second[key], where)
        return found
    if isinstance(first, list) and isinstance(second, list):
        if len(first) != len(second):
            return [f"{path} has {len(first)} entries against {len(second)}"]
        found = []
        for index, (one, other) in enumerate(zip(first, second)):
            found += differences(one, other, f"{path}[{index}]")
        return found
    return [] if first == second else [f"{path}: {first!r} against {second!r}"]


def core_clock(design, path):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1 or "period_ns" not in clocks[0]:
        raise SystemExit(f"GRADES ERROR: {path} has no core_clk period")
    return clocks[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs=2, help="sign-off configuration of the main grade, then of the other")
    args = parser.parse_args()

    configs = []
    designs = []
    for path in args.configs:
        try:
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
            with open(config["design"]) as handle:
                design = json.load(handle)
        except (OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            raise SystemExit(f"GRADES ERROR: {path}: {error!r}")
        configs.append(config)
        designs.append(design)

    failures = []
    periods = []
    for path, config, design in zip(args.configs, configs, designs):
        func = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
        if len(func) != 1 or not func[0].get("sdc"):
            raise SystemExit(f"GRADES ERROR: {path} has no func mode with constraints")
        period = core_clock(design, config["design"])
        if period.get("target_ns") != period["period_ns"]:
            failures.append(f"{config['design']}: core_clk target_ns {period.get('target_ns')} is not its "
                            f"period_ns {period['period_ns']}")

        # The first constraint file that sets the core period decides it
        setting = None
        for sdc in func[0]["sdc"]:
            with open(sdc) as handle:
                match = PERIOD_SETTING.search(handle.read())
            if match:
                setting = float(match.group(1))
                break
        if setting is None:
            raise SystemExit(f"GRADES ERROR: no file of {path}'s func mode sets ::core_clk_period")
        if abs(setting - period["period_ns"]) > 1e-6:
            failures.append(f"{path}: the func constraints set core_clk to {setting} ns, "
                            f"{config['design']} gives {period['period_ns']} ns")
        periods.append(f"{path} core_clk {period['period_ns']} ns")

    # Configurations alike but for the design file, the func constraints and the goals
    shared = []
    for config in configs:
        config = dict(config)
        config.pop("design")
        config.pop("goal", None)
        config["mode"] = [{key: value for key, value in mode.items() if not (mode.get("name") == "func" and key == "sdc")}
                          for mode in config.get("mode", [])]
        shared.append(config)
    failures += [f"configurations differ at {difference}" for difference in differences(*shared)]

    # Design files alike but for the core period
    plain = []
    for design in designs:
        design = json.loads(json.dumps(design))
        clock = core_clock(design, "design file")
        clock.pop("period_ns")
        clock.pop("target_ns", None)
        plain.append(design)
    failures += [f"design files differ at {difference}" for difference in differences(*plain)]

    for line in periods:
        print(line)
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print(f"GRADES FAIL: {len(failures)} difference{'s' if len(failures) > 1 else ''}")
        return 1
    print("GRADES PASS: the configurations and design files differ only in the core period, "
          "the func constraints and the goals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
