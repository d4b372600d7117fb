"""The ECO route's marker rule (flow/eco_route.py): a checker marker counts
only where both gcell grids give it. The reports are in tests/cases/eco1_markers."""
import sys
import types
from pathlib import Path

import pytest

HERE = Path(__file__).absolute().parent
CASES = HERE / "cases" / "eco1_markers"
# The flow's script lies in the repository's flow/. `make eco1-ci` also runs
# this file from the patched copy under build/eco1/src, so the script is
# looked for in each folder above this one.
FLOW = next((folder / "flow" for folder in HERE.parents if (folder / "flow" / "eco_route.py").is_file()), None)
if FLOW is None:
    raise ImportError(f"flow/eco_route.py is in no folder above {HERE}")

# The module reads databases through OpenROAD's odb, which the marker rule
# does not use; a stand-in lets it load under plain Python.
sys.modules.setdefault("odb", types.SimpleNamespace(dbWireDecoder=object))
sys.path.insert(0, str(FLOW))
import eco_route  # noqa: E402


def case(name):
    return str(CASES / name)


def names():
    return eco_route.read_nets(case("routed_nets.txt"))


def test_edge_markers_of_one_grid_are_new_with_that_grid_alone():
    first = eco_route.new_in(case("edge_first.rpt"), names(), case("start_first.rpt"))
    second = eco_route.new_in(case("edge_second.rpt"), names(), case("start_second.rpt"))
    assert len(first) == 3
    assert len(second) == 2


def test_markers_given_by_one_grid_only_do_not_count(capsys):
    eco_route.markers(case("routed_nets.txt"), case("edge_first.rpt"), case("start_first.rpt"),
                       case("edge_second.rpt"), case("start_second.rpt"))
    out = capsys.readouterr().out
    assert "3 new markers on the routed nets with the first grid, 2 with the second, 0 with both" in out
    assert "no new marker" in out


def test_a_marker_that_both_grids_give_fails_the_route(capsys):
    with pytest.raises(SystemExit) as stop:
        eco_route.markers(case("routed_nets.txt"), case("real_first.rpt"), case("start_first.rpt"),
                           case("real_second.rpt"), case("start_second.rpt"))
    assert stop.value.code == 1
    out = capsys.readouterr().out
    assert "ECO ROUTE FAIL: 1 new markers" in out
    both = eco_route.new_markers(case("real_first.rpt"), names(), case("start_first.rpt"),
                                  (case("real_second.rpt"), case("start_second.rpt")))
    assert [sorted(nets) for _, _, nets in both] == [["_035612_", "eco1_036093_"]]


def test_the_verdict_needs_the_second_grid(capsys):
    with pytest.raises(SystemExit):
        eco_route.markers(case("routed_nets.txt"), case("edge_first.rpt"), case("start_first.rpt"), "-", "-")
    with pytest.raises(SystemExit):
        eco_route.second_grid(case("edge_second.rpt"), "-")


def test_the_routers_own_report_is_taken_whole():
    assert eco_route.second_grid("-", "-") is None
    found = eco_route.new_markers(case("edge_first.rpt"), names(), case("start_first.rpt"), None)
    assert len(found) == 3
