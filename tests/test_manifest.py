# ----------------------------------------------------------------------------
# test_manifest.py
# Content digests of small GDS and SPEF files
# ----------------------------------------------------------------------------

import io
import pathlib
import struct
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "manifest.py"
sys.path.insert(0, str(SCRIPT.parent))

from manifest import content_digest, digest, gds_digest

WRITTEN = (2026, 12, 25, 15, 52, 55)
REWRITTEN = (2027, 1, 4, 9, 1, 2)
SQUARE = [(0, 0), (0, 400), (400, 400), (400, 0), (0, 0)]


# ----------------------------------------------------------------------------
# GDS and SPEF builders
# ----------------------------------------------------------------------------

def record(record_type, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), record_type, data_type) + payload


def gds(modified=WRITTEN, accessed=WRITTEN, points=SQUARE):
    dates = struct.pack(">12h", *modified, *accessed)
    xy = b"".join(struct.pack(">ii", x, y) for x, y in points)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),                             # HEADER
        record(0x01, 0x02, dates),                                               # BGNLIB
        record(0x02, 0x06, b"LIB\x00"),                                          # LIBNAME
        record(0x03, 0x05, bytes.fromhex("4110624dd2f1a9fc3944b82fa09b5a54")),  # UNITS
        record(0x05, 0x02, dates),                                               # BGNSTR
        record(0x06, 0x06, b"usrx"),                                             # STRNAME
        record(0x08, 0x00),                                                      # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 19)),                               # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),                                # DATATYPE
        record(0x10, 0x03, xy),                                                  # XY
        record(0x11, 0x00),                                                      # ENDEL
        record(0x07, 0x00),                                                      # ENDSTR
        record(0x04, 0x00),                                                      # ENDLIB
    ])


def spef(design="usrx", date="15:50:41 Friday December 25, 2026", program="OpenROAD",
         capacitance="0.00123"):
    return (f'*SPEF "ieee 1481-1999"\n'
            f'*DESIGN "{design}"\n'
            f'*DATE "{date}"\n'
            f'*VENDOR "The OpenROAD Project"\n'
            f'*PROGRAM "{program}"\n'
            f'*VERSION "26Q2"\n'
            f'*DIVIDER /\n'
            f'*DELIMITER :\n'
            f'*BUS_DELIMITER []\n'
            f'*T_UNIT 1 NS\n'
            f'*C_UNIT 1 PF\n'
            f'*R_UNIT 1 OHM\n'
            f'*L_UNIT 1 HENRY\n'
            f'\n'
            f'*NAME_MAP\n'
            f'*1 net8\n'
            f'\n'
            f'*D_NET *1 {capacitance}\n'
            f'*CONN\n'
            f'*I u_reg:Q O\n'
            f'*CAP\n'
            f'1 *1 {capacitance}\n'
            f'*END\n')


def write(folder, name, data):
    path = folder / name
    if isinstance(data, str):
        data = data.encode()
    path.write_bytes(data)
    return str(path)


class Trickle(io.BytesIO):
    def read(self, size=-1):
        return super().read(3)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def test_gds_dates_left_out(tmp_path):
    first = write(tmp_path, "first.gds", gds())
    second = write(tmp_path, "second.gds", gds(modified=REWRITTEN, accessed=REWRITTEN))
    assert digest(first) != digest(second)
    assert content_digest(first) == content_digest(second)


def test_gds_coordinate_kept(tmp_path):
    moved = list(SQUARE)
    moved[2] = (400, 404)
    first = write(tmp_path, "first.gds", gds())
    second = write(tmp_path, "second.gds", gds(points=moved))
    assert content_digest(first) != content_digest(second)


def test_gds_short_reads(tmp_path):
    data = gds(accessed=REWRITTEN)
    path = write(tmp_path, "usrx.gds", data)
    assert gds_digest(Trickle(data), "trickle") == content_digest(path)


@pytest.mark.parametrize("cut", [2, 20, 90, 4, 8])
def test_gds_truncated(tmp_path, cut):
    path = write(tmp_path, "usrx.gds", gds()[:-cut])
    with pytest.raises(ValueError, match="truncated"):
        content_digest(path)


@pytest.mark.parametrize("old, new, message", [
    (record(0x11, 0x00), b"\x00\x02\x11\x00", "has length 2"),
    (record(0x11, 0x00), b"\x00\x05\x11\x00\x00", "has length 5"),
    (record(0x05, 0x02, bytes(24)), record(0x05, 0x02, bytes(22)), "has length 26"),
    (record(0x00, 0x02, struct.pack(">h", 600)), b"#!", "HEADER"),
], ids=["short record", "odd length", "short BGNSTR", "not GDSII"])
def test_gds_malformed(tmp_path, old, new, message):
    data = gds(modified=(0,) * 6, accessed=(0,) * 6)
    assert old in data
    path = write(tmp_path, "usrx.gds", data.replace(old, new))
    with pytest.raises(ValueError, match=message):
        content_digest(path)


# ----------------------------------------------------------------------------
# SPEF and other views
# ----------------------------------------------------------------------------

def test_spef_date_left_out(tmp_path):
    first = write(tmp_path, "first.spef", spef())
    second = write(tmp_path, "second.spef", spef(date="09:01:02 Monday January 4, 2027"))
    assert digest(first) != digest(second)
    assert content_digest(first) == content_digest(second)


@pytest.mark.parametrize("change", [{"capacitance": "0.00124"}, {"program": "OpenSTA"}, {"design": "usrx_top"}])
def test_spef_value_kept(tmp_path, change):
    first = write(tmp_path, "first.spef", spef())
    second = write(tmp_path, "second.spef", spef(**change))
    assert content_digest(first) != content_digest(second)


def test_other_view_plain(tmp_path):
    path = write(tmp_path, "usrx.lef", 'VERSION 5.8 ;\nMACRO usrx\nEND usrx\nEND LIBRARY\n')
    assert content_digest(path) == digest(path)
