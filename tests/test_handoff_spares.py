# Spare tables of the hand-off

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import handoff_spares  # noqa: E402

RECORD = """instance\tfunction\tcell\tx\ty\torient\tcluster
spare_00_nand2_0\tnand2\tNAND2x1_ASAP7_75t_L\t1.000\t2.000\tR0\t00
spare_00_inv_0\tinv\tINVx2_ASAP7_75t_R\t1.500\t2.000\tR0\t00
spare_01_nand2_0\tnand2\tNAND2x1_ASAP7_75t_L\t5.000\t2.000\tR0\t01
spare_01_inv_0\tinv\tINVx2_ASAP7_75t_R\t5.500\t2.000\tR0\t01
"""

COMPONENTS = """COMPONENTS 7 ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 1000 2000 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + FIXED ( 1500 2000 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 2000 2000 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 5000 2000 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + FIXED ( 5500 2000 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + FIXED ( 6000 2000 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
END COMPONENTS
"""

FREE_NETS = """NETS 2 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_inv_0 A )
      + USE SIGNAL + ROUTED M2 ( 1000 2000 ) ( 2000 * ) ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_inv_0 A )
      + USE SIGNAL ;
END NETS
"""

USED_NETS = """NETS 5 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_inv_0 A )
      + USE SIGNAL ;
    - err\\[0\\] ( u_reg QN ) ( spare_00_nand2_0 A ) + USE SIGNAL ;
    - err\\[1\\] ( PIN err_in ) ( spare_00_nand2_0 B ) + USE SIGNAL ;
    - either ( spare_00_nand2_0 Y ) ( u_reg D ) + USE SIGNAL ;
END NETS
"""

CHANGES = """cells added: 0
cells removed: 0
cells resized: 0
cells moved: 0
cells reconnected: {count}
{lines}
"""


def layout(tmp_path, nets, reconnected=()):
    """A DEF, its spare record and a change list naming the given spares."""
    def_path = tmp_path / "level.def"
    def_path.write_text(f"VERSION 5.8 ;\nDESIGN level ;\nUNITS DISTANCE MICRONS 1000 ;\n{COMPONENTS}{nets}END DESIGN\n")
    record = tmp_path / "3_spares.tsv"
    record.write_text(RECORD)
    changes = tmp_path / "changes.txt"
    lines = "\n".join(f"cell reconnected {name} NAND2x1_ASAP7_75t_L" for name in reconnected)
    changes.write_text(CHANGES.format(count=len(reconnected), lines=lines))
    return str(def_path), str(record), str(changes)


def test_unmarked_table_keeps_five_columns(tmp_path):
    def_path, record, _ = layout(tmp_path, FREE_NETS)
    found = handoff_spares.spare_table(def_path, record)
    assert found["used"] is None
    assert [len(row) for row in found["rows"]] == [5] * 4


def test_every_spare_free_without_change_list(tmp_path):
    def_path, record, _ = layout(tmp_path, FREE_NETS)
    found = handoff_spares.spare_table(def_path, record, mark_used=True)
    assert found["used"] == set()
    assert {row[-1] for row in found["rows"]} == {"no"}


def test_reconnected_spare_is_marked_used(tmp_path):
    def_path, record, changes = layout(tmp_path, USED_NETS, ["spare_00_nand2_0"])
    found = handoff_spares.spare_table(def_path, record, change_path=changes)
    assert found["used"] == {"spare_00_nand2_0"}
    assert {row[0]: row[-1] for row in found["rows"]} == {
        "spare_00_inv_0": "no", "spare_00_nand2_0": "yes", "spare_01_inv_0": "no", "spare_01_nand2_0": "no"}
    assert found["changes"]["cells moved"] == 0
    table = tmp_path / "spares.csv"
    handoff_spares.write_table(str(table), found["rows"])
    assert table.read_text().splitlines()[0] == "instance,function,cell,x,y,used"


def test_named_spare_still_tied_low_fails(tmp_path):
    def_path, record, changes = layout(tmp_path, USED_NETS, ["spare_00_nand2_0", "spare_01_nand2_0"])
    with pytest.raises(handoff_spares.Failure, match="names spare_01_nand2_0 as reconnected, but .* does not show "
                                                     "it wired: input A is on spare_01_low"):
        handoff_spares.spare_table(def_path, record, change_path=changes)


def test_wired_spare_missing_from_change_list_fails(tmp_path):
    def_path, record, changes = layout(tmp_path, USED_NETS)
    with pytest.raises(handoff_spares.Failure, match="spare_00_nand2_0 is wired into logic .* but no change list "
                                                     "names it"):
        handoff_spares.spare_table(def_path, record, change_path=changes)


def test_named_instance_that_is_no_spare_fails(tmp_path):
    def_path, record, changes = layout(tmp_path, USED_NETS, ["spare_00_nand2_0", "spare_07_nand2_0"])
    with pytest.raises(handoff_spares.Failure, match="names spare_07_nand2_0, which is not a spare"):
        handoff_spares.spare_table(def_path, record, change_path=changes)


def test_change_list_without_counts_fails(tmp_path):
    def_path, record, _ = layout(tmp_path, USED_NETS)
    changes = tmp_path / "other.txt"
    changes.write_text("cell reconnected spare_00_nand2_0 NAND2x1_ASAP7_75t_L\n")
    with pytest.raises(handoff_spares.Failure, match="gives no count of reconnected cells"):
        handoff_spares.spare_table(def_path, record, change_path=str(changes))
