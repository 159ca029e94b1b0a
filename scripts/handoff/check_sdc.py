#!/usr/bin/env python3
# Plain SDC check

import argparse
import sys

# Commands of SDC 2.1, with its object queries
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "list",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_level_shifter_strategy", "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_dynamic_power",
    "set_max_fanout", "set_max_leakage_power", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_porosity", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}


# Find the commands of a file, at the start of each command and inside brackets
# Skip braced words, whose brackets are bus indices and not calls.
def commands(text):
    found = []
    depth = 0
    line = 1
    at_start = True
    index = 0
    while index < len(text):
        char = text[index]
        if depth == 0 and at_start and char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        if char == "\\" and index + 1 < len(text):
            if text[index + 1] == "\n":
                line += 1
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "\n":
            line += 1
            if depth == 0:
                at_start = True
                index += 1
                continue
        elif depth == 0 and (char == "[" or char == ";" or (at_start and not char.isspace())):
            start = index + 1 if char in "[;" else index
            end = start
            while end < len(text) and not text[end].isspace() and text[end] not in "[];{}\\":
                end += 1
            word = text[start:end]
            if word:
                found.append((line, word))
            at_start = False
            index = end
            continue
        if not char.isspace():
            at_start = False
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on any command of an SDC file that SDC does not define")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.sdc:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            print(f"check-sdc: {path}: {error.strerror}")
            failed = True
            continue
        found = commands(text)
        others = [(line, word) for line, word in found if word not in SDC_COMMANDS]
        if not found:
            print(f"check-sdc: {path}: no command")
            failed = True
        elif others:
            names = sorted({word for _, word in others})
            print(f"check-sdc: {path}: {len(others)} calls of commands outside SDC: {', '.join(names)}")
            for line, word in others[:5]:
                print(f"  line {line}: {word}")
            failed = True
        else:
            print(f"check-sdc: {path}: {len(found)} commands, all of them SDC")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
