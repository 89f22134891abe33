import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "view_arcs.py"

BAND = "16.5 15.5 24.5 22.0"
BOUND = 40
ENDS = [(16.5, 15.5), (24.5, 22.0)]

TOP_SDC = """create_clock -name clk -period 889 [get_ports clk]
# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
"""


def constraint(pin, timing_type, rise, fall):
    return f"""    pin("{pin}") {{
      direction : input;
      max_transition : 40;
      capacitance : 1.2;
      timing() {{
        related_pin : "clk";
        timing_type : {timing_type};
        rise_constraint(scalar) {{
          values("{rise}");
        }}
        fall_constraint(scalar) {{
          values("{fall}");
        }}
      }}
    }}
"""


def early_arc(delay):
    return f"""      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          values("{delay[0] - 10}, {delay[0]}, {delay[0] + 20}");
        }}
        cell_fall(template_1) {{
          values("{delay[1] - 10}, {delay[1]}, {delay[1] + 20}");
        }}
      }}
"""


def view(setup=(20.0, 25.0), hold=(80.0, 85.0), delay=(300.0, 310.0), extra_pins="", extra_cell="", dout_extra=""):
    # din has setup and hold, dout a clock-to-output arc over load, and
    # wide a setup arc over both transitions.
    return f"""library (mlp_tile_slow) {{
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 3.0, 5.0");
  }}
  lu_table_template(template_2) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("10.0, 30.0");
    index_2("0.0, 40.0");
  }}
  type ("bus4") {{
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }}
  cell ("mlp_tile") {{
    area : 10.0
    is_macro_cell : true;
    {extra_cell}
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 9.0;
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("210.0");
        }}
        cell_fall(scalar) {{
          values("215.0");
        }}
      }}
    }}
    pin("din") {{
      direction : input;
      max_transition : 40;
      capacitance : 1.5;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{hold[0]}");
        }}
        fall_constraint(scalar) {{
          values("{hold[1]}");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("{setup[0]}");
        }}
        fall_constraint(scalar) {{
          values("{setup[1]}");
        }}
      }}
    }}
    pin("dout") {{
      direction : output;
      capacitance : 0.6;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.0, 3.0, 5.0");
          values("{delay[0] - 10}, {delay[0]}, {delay[0] + 20}");
        }}
        rise_transition(template_1) {{
          index_1("1.0, 3.0, 5.0");
          values("10.0, 20.0, 30.0");
        }}
        cell_fall(template_1) {{
          values("{delay[1] - 10}, {delay[1]}, {delay[1] + 20}");
        }}
        fall_transition(template_1) {{
          values("10.0, 20.0, 30.0");
        }}
      }}
{dout_extra}    }}
    bus("wide") {{
      bus_type : bus4;
      direction : input;
      capacitance : 0.0000;
    pin("wide[0]") {{
      direction : input;
      capacitance : 1.0;
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {{
          values("10.0, 30.0", \\
                 "20.0, 60.0");
        }}
        fall_constraint(template_2) {{
          values("10.0, 30.0", \\
                 "20.0, 60.0");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("50.0");
        }}
        fall_constraint(scalar) {{
          values("50.0");
        }}
      }}
    }}
    }}
{extra_pins}  }}
}}
"""


def tile(setup=(15.0, 20.0), hold=(75.0, 80.0), late=(309.0, 320.0), early=(280.0, 290.0),
         wide_setup=None, load=2.0, extra="", ocv=1.05, end=True):
    # Each record of a session at each end of the clock band: setup and hold
    # at data transitions 0 and BOUND, clock-to-output, load and clock tree.
    tables = []
    for rise, fall in ENDS:
        lines = ["corner\tslow", f"clock\tclk\t{rise}\t{fall}", "period\t889.000000",
                 "kind\tpin\tedge\tclock_rise\tclock_fall\tdata_transition\tvalue\trole\tclock_edge\tpoint"]
        for transition in (0, BOUND):
            for index, edge in enumerate(("rise", "fall")):
                lines.append(f"setup\tdin\t{edge}\t{rise}\t{fall}\t{transition}\t{setup[index]}\tsetup\trise\tq/D")
                lines.append(f"hold\tdin\t{edge}\t{rise}\t{fall}\t{transition}\t{hold[index]}\thold\trise\tq/D")
                value = wide_setup(rise, transition) if wide_setup else 0.0
                lines.append(f"setup\twide[0]\t{edge}\t{rise}\t{fall}\t{transition}\t{value}\tsetup\trise\tw/D")
                lines.append(f"hold\twide[0]\t{edge}\t{rise}\t{fall}\t{transition}\t-\t-\t-\t-")
        lines.append(f"load\tdout\t-\t{rise}\t{fall}\t-\t{load}\t-\t-\t-")
        for index, edge in enumerate(("rise", "fall")):
            lines.append(f"late\tdout\t{edge}\t{rise}\t{fall}\t-\t{late[index]}\toutput_setup\trise\tr/QN")
            lines.append(f"early\tdout\t{edge}\t{rise}\t{fall}\t-\t{early[index]}\toutput_hold\trise\tr/QN")
        for edge in ("rise", "fall"):
            lines.append(f"clock_latest\tclk\t{edge}\t{rise}\t{fall}\t-\t205.0\t-\t-\t-")
            lines.append(f"ocv_latest\tclk\t{edge}\t{rise}\t{fall}\t-\t{ocv}\t-\t-\t-")
        lines += [line.replace("RISE", str(rise)).replace("FALL", str(fall)) for line in extra]
        if end:
            lines.append(f"end\t{len(lines) - 4}")
        tables.append("\n".join(lines) + "\n")
    return tables


def run(tmp_path, liberty, tables, sdc=TOP_SDC):
    (tmp_path / "view.lib").write_text(liberty)
    (tmp_path / "top.sdc").write_text(sdc)
    names = []
    for index, text in enumerate(tables):
        name = tmp_path / f"tile_{index}.tsv"
        name.write_text(text)
        names.append(str(name))
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--view", str(tmp_path / "view.lib"), "--cell", "mlp_tile",
         "--corner", "slow", "--tile", *names, "--clock", BAND, "--input", str(BOUND),
         "--top-sdc", str(tmp_path / "top.sdc"), "--report", str(tmp_path / "report.tsv")],
        capture_output=True, text=True)
    return result


def report_row(tmp_path, pin, edge, kind):
    for line in (tmp_path / "report.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == [pin, edge, kind]:
            return fields
    raise AssertionError(f"no row {pin} {edge} {kind}")


# PASSING
def test_matching_view_passes(tmp_path):
    result = run(tmp_path, view(), tile())
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip() == "VIEW ARCS PASS mlp_tile slow"
    assert report_row(tmp_path, "din", "rise", "setup")[-1] == "ok"


def test_optimism_within_one_ps_passes(tmp_path):
    result = run(tmp_path, view(setup=(20.0, 25.0)), tile(setup=(20.9, 20.0)))
    assert result.returncode == 0, result.stdout


# OPTIMISTIC ARCS
def test_optimistic_setup_fails(tmp_path):
    result = run(tmp_path, view(setup=(20.0, 25.0)), tile(setup=(15.0, 31.5)))
    assert result.returncode == 1
    assert result.stdout.strip() == \
        "VIEW ARCS FAIL mlp_tile slow: 1 arcs optimistic by up to 6.5 ps (worst din setup fall)"
    assert report_row(tmp_path, "din", "fall", "setup")[3:6] == ["25.000", "31.500", "6.500"]


def test_optimistic_hold_fails(tmp_path):
    result = run(tmp_path, view(hold=(80.0, 85.0)), tile(hold=(92.0, 80.0)))
    assert result.returncode == 1
    assert "1 arcs optimistic by up to 12.0 ps (worst din hold rise)" in result.stdout


def test_late_clock_to_output_fails(tmp_path):
    # At 2 fF the view gives 295 ps rise and 305 ps fall, and the top takes
    # 1.05 of them (309.75 and 320.25 ps).
    result = run(tmp_path, view(delay=(300.0, 310.0)), tile(late=(310.5, 320.0), load=2.0))
    assert result.returncode == 0, result.stdout
    result = run(tmp_path, view(delay=(300.0, 310.0)), tile(late=(309.0, 330.0), load=2.0))
    assert result.returncode == 1
    assert "1 arcs optimistic by up to 9.8 ps (worst dout late fall)" in result.stdout
    row = report_row(tmp_path, "dout", "fall", "late")
    assert abs(float(row[3]) - 1.05 * 305.0) < 1e-3
    assert abs(float(row[5]) - (330.0 - 1.05 * 305.0)) < 1e-3


def test_early_clock_to_output_fails(tmp_path):
    # The top takes 0.95 of 295 ps (280.25 ps) as the earliest rise.
    result = run(tmp_path, view(delay=(300.0, 310.0)), tile(early=(279.5, 290.0)))
    assert result.returncode == 0, result.stdout
    result = run(tmp_path, view(delay=(300.0, 310.0)), tile(early=(274.25, 290.0)))
    assert result.returncode == 1
    assert "1 arcs optimistic by up to 6.0 ps (worst dout early rise)" in result.stdout


def test_parallel_clock_to_output_arcs(tmp_path):
    # A second, earlier arc serves the early check and leaves the late one.
    liberty = view(delay=(300.0, 310.0), dout_extra=early_arc((290.0, 300.0)))
    result = run(tmp_path, liberty, tile(late=(309.0, 320.0), early=(270.0, 280.0)))
    assert result.returncode == 0, result.stdout
    assert abs(float(report_row(tmp_path, "dout", "rise", "early")[3]) - 0.95 * 285.0) < 1e-3
    assert abs(float(report_row(tmp_path, "dout", "rise", "late")[3]) - 1.05 * 295.0) < 1e-3
    result = run(tmp_path, liberty, tile(late=(309.0, 320.0), early=(280.0, 290.0)))
    assert result.returncode == 0, result.stdout
    result = run(tmp_path, view(delay=(300.0, 310.0)), tile(late=(309.0, 320.0), early=(270.0, 280.0)))
    assert result.returncode == 1
    assert "2 arcs optimistic" in result.stdout


# MISSING ARCS AND UNMEASURED ARCS
def test_missing_arc_fails(tmp_path):
    extra = ["setup\tspare\trise\tRISE\tFALL\t0\t10.0\tsetup\trise\ts/D",
             "setup\tspare\trise\tRISE\tFALL\t40\t12.0\tsetup\trise\ts/D"]
    result = run(tmp_path, view(), tile(extra=extra))
    assert result.returncode == 1
    assert "1 arcs missing (first spare setup rise)" in result.stdout
    assert report_row(tmp_path, "spare", "rise", "setup")[-1] == "MISSING"


def test_missing_table_of_an_edge_fails(tmp_path):
    liberty = view(hold=(80.0, 85.5))
    liberty = liberty.replace('        fall_constraint(scalar) {\n          values("85.5");\n        }\n', "")
    result = run(tmp_path, liberty, tile())
    assert result.returncode == 1
    assert "arcs missing (first din hold fall)" in result.stdout


def test_view_arc_without_tile_path_is_listed(tmp_path):
    result = run(tmp_path, view(), tile())
    assert result.returncode == 0
    rows = [line.split("\t") for line in (tmp_path / "report.tsv").read_text().splitlines()]
    assert ["wide[0]", "-", "hold_rising"] in [row[:3] for row in rows if row[-1] == "no path in the tile"]


# TABLES
def test_one_dimensional_table_interpolates_and_extrapolates(tmp_path):
    run(tmp_path, view(delay=(300.0, 310.0)), tile(load=4.0))
    assert float(report_row(tmp_path, "dout", "rise", "late")[3]) == 1.05 * 310.0
    run(tmp_path, view(delay=(300.0, 310.0)), tile(load=7.0))
    assert abs(float(report_row(tmp_path, "dout", "rise", "late")[3]) - 1.05 * 340.0) < 1e-3
    run(tmp_path, view(delay=(300.0, 310.0)), tile(load=0.0))
    assert abs(float(report_row(tmp_path, "dout", "rise", "late")[3]) - 1.05 * 285.0) < 1e-3


def test_two_dimensional_table_interpolates(tmp_path):
    # Clock 16.5 ps lies 0.325 of the way from 10 to 30; 24.5 ps lies 0.725.
    # Rows are related_pin_transition, columns constrained_pin_transition.
    def expected(clock, transition):
        share = (clock - 10.0) / 20.0
        low = 10.0 + (30.0 - 10.0) * transition / 40.0
        high = 20.0 + (60.0 - 20.0) * transition / 40.0
        return low + (high - low) * share

    result = run(tmp_path, view(), tile(wide_setup=lambda clock, transition: expected(clock, transition)))
    assert result.returncode == 0, result.stdout
    result = run(tmp_path, view(), tile(wide_setup=lambda clock, transition: expected(clock, transition) + 2.0))
    assert result.returncode == 1
    row = report_row(tmp_path, "wide[0]", "rise", "setup")
    assert abs(float(row[5]) - 2.0) < 1e-3
    assert abs(float(row[3]) - expected(16.5, 0)) < 1e-3 or abs(float(row[3]) - expected(24.5, 40)) < 1e-3


# INPUTS THAT CANNOT BE READ
def test_unparsed_liberty_line_fails(tmp_path):
    liberty = view().replace("    is_macro_cell : true;\n", "    is_macro_cell : true;\n    = 3 ;\n")
    result = run(tmp_path, liberty, tile())
    assert result.returncode == 2
    assert result.stdout.startswith("VIEW ARCS FAIL mlp_tile slow: ")
    assert "unparsed" in result.stdout


def test_unparsed_tile_line_fails(tmp_path):
    tables = tile()
    tables[0] = tables[0].replace("end\t", "setup din rise 16.5\nend\t")
    result = run(tmp_path, view(), tables)
    assert result.returncode == 2
    assert "unparsed line" in result.stdout


def test_unknown_timing_type_fails(tmp_path):
    liberty = view().replace("timing_type : max_clock_tree_path;", "timing_type : min_pulse_width;")
    result = run(tmp_path, liberty, tile())
    assert result.returncode == 2
    assert "unknown timing_type min_pulse_width" in result.stdout


def test_conditional_arc_fails(tmp_path):
    liberty = view().replace('        timing_type : setup_rising;\n', '        timing_type : setup_rising;\n        when : "scan_en";\n', 1)
    result = run(tmp_path, liberty, tile())
    assert result.returncode == 2
    assert "unknown timing attribute when" in result.stdout


def test_unfinished_session_fails(tmp_path):
    result = run(tmp_path, view(), tile(end=False))
    assert result.returncode == 2
    assert "did not finish" in result.stdout


def test_session_without_ocv_fails(tmp_path):
    result = run(tmp_path, view(), tile(ocv=1.0))
    assert result.returncode == 2
    assert "without OCV" in result.stdout


def test_one_clock_end_alone_fails(tmp_path):
    result = run(tmp_path, view(), tile()[:1])
    assert result.returncode == 2
    assert "clock transitions" in result.stdout


def test_top_without_derate_fails(tmp_path):
    sdc = TOP_SDC.replace("set_timing_derate -early 0.95 -cell_delay\n", "")
    result = run(tmp_path, view(), tile(), sdc=sdc)
    assert result.returncode == 2
    assert "-early -cell_delay derate" in result.stdout


def test_tile_derate_of_the_top_is_used(tmp_path):
    sdc = TOP_SDC + "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */mlp_tile]\n"
    result = run(tmp_path, view(delay=(300.0, 310.0)), tile(early=(274.25, 290.0)), sdc=sdc)
    assert result.returncode == 0, result.stdout


def test_unparsed_derate_of_the_top_fails(tmp_path):
    sdc = TOP_SDC + "set_timing_derate -cell_delay -early 0.90 [get_cells g_tile*]\n"
    result = run(tmp_path, view(), tile(), sdc=sdc)
    assert result.returncode == 2
    assert "unparsed derate" in result.stdout
