# Layout views shared by the layout checks

import os
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")


class Unreadable(Exception):
    pass


def default_lefs(with_tech=True):
    """The LEF files that the flow reads: the platform's, and the kit's for a macro the platform lacks."""
    platform = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"), "lef")
    files = [platform / "sg13g2_tech.lef"] if with_tech else []
    files.append(platform / "sg13g2_stdcell.lef")
    for macro in MACROS:
        own = platform / f"{macro}.lef"
        files.append(own if own.is_file() else KIT_REF / f"sg13g2_sram/lef/{macro}.lef")
    return files
