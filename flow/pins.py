import re

# Port groups by edge, each listed from north to south (west and east) or west to east (north and south)
SIDES = {
    "carrier_equalizer": [
        ("west", "north", [r"in_i\[\d+\]", r"in_q\[\d+\]", "in_valid",
                           "coef_write", r"coef_addr\[\d+\]", r"coef_data\[\d+\]", "coef_swap", "coef_bank",
                           "swap_overrun", "acc_read", r"acc_addr\[\d+\]", "acc_ready", r"acc_data\[\d+\]"]),
        ("west", "middle", ["clk", "rst_n", "scan_en", "test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]),
        ("west", "south", ["err_valid", r"err_i\[\d+\]", r"err_q\[\d+\]", "cfg_run", r"cfg_qam\[\d+\]",
                           r"cfg_step\[\d+\]"]),
        ("east", "all", [r"out_i\[\d+\]", r"out_q\[\d+\]", r"out_dec_i\[\d+\]", r"out_dec_q\[\d+\]", "out_valid"]),
    ],
    "equalizer": [
        ("west", "samples", [pattern for n in range(4) for pattern in
                             (rf"c{n}_in_i\[\d+\]", rf"c{n}_in_q\[\d+\]", f"c{n}_in_valid")]),
        ("east", "outputs", [pattern for n in range(4) for pattern in
                             (rf"c{n}_out_i\[\d+\]", rf"c{n}_out_q\[\d+\]", rf"c{n}_out_dec_i\[\d+\]",
                              rf"c{n}_out_dec_q\[\d+\]", f"c{n}_out_valid")]),
        ("north", "register port", ["reg_clk", "reg_rst_n", "reg_req", "reg_write", r"reg_addr\[\d+\]",
                                    r"reg_wdata\[\d+\]", "reg_ack", r"reg_rdata\[\d+\]"]),
        ("south", "middle", ["clk", "rst_n", "scan_en", "test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]),
    ],
}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def expand(patterns, names):
    """Port names in the order of the patterns, each pattern's ports in natural order."""
    found = []
    for pattern in patterns:
        matched = sorted((name for name in names if re.fullmatch(pattern, name)), key=natural)
        if not matched:
            raise KeyError(pattern)
        found += matched
    return found
