# ---------------------------------------------------------------------------
# drumlin_fpu.common.toml
# Sign-off settings of both revisions of the top in both grades
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
# Bump sites on M9, each rail on a 50 um pitch, the VSS array half a pitch
# from the VDD array in x and y. A bump pad is about 16 um across and feeds
# every M9 strap of its rail under it, at three points 6 um apart along the
# strap. The lists below are written by scripts/bump_sites.py from the
# routed top's DEF. Both revisions have the die and grid of the base.
sources.VDD = [
    ["M9",    8.87,    8.00], ["M9",    8.87,   14.00], ["M9",    8.87,   20.00], ["M9",   14.07,    8.00], ["M9",   14.07,   14.00], ["M9",   14.07,   20.00],
    ["M9",   19.27,    8.00], ["M9",   19.27,   14.00], ["M9",   19.27,   20.00], ["M9",   60.87,    8.00], ["M9",   60.87,   14.00], ["M9",   60.87,   20.00],
    ["M9",   66.07,    8.00], ["M9",   66.07,   14.00], ["M9",   66.07,   20.00], ["M9",   71.27,    8.00], ["M9",   71.27,   14.00], ["M9",   71.27,   20.00],
    ["M9",  112.87,    8.00], ["M9",  112.87,   14.00], ["M9",  112.87,   20.00], ["M9",  118.07,    8.00], ["M9",  118.07,   14.00], ["M9",  118.07,   20.00],
    ["M9",  123.27,    8.00], ["M9",  123.27,   14.00], ["M9",  123.27,   20.00], ["M9",  159.67,    8.00], ["M9",  159.67,   14.00], ["M9",  159.67,   20.00],
    ["M9",  164.87,    8.00], ["M9",  164.87,   14.00], ["M9",  164.87,   20.00], ["M9",  170.07,    8.00], ["M9",  170.07,   14.00], ["M9",  170.07,   20.00],
    ["M9",  211.67,    8.00], ["M9",  211.67,   14.00], ["M9",  211.67,   20.00], ["M9",  216.87,    8.00], ["M9",  216.87,   14.00], ["M9",  216.87,   20.00],
    ["M9",  222.07,    8.00], ["M9",  222.07,   14.00], ["M9",  222.07,   20.00], ["M9",  258.47,    8.00], ["M9",  258.47,   14.00], ["M9",  258.47,   20.00],
    ["M9",  263.67,    8.00], ["M9",  263.67,   14.00], ["M9",  263.67,   20.00], ["M9",  268.87,    8.00], ["M9",  268.87,   14.00], ["M9",  268.87,   20.00],
    ["M9",  310.47,    8.00], ["M9",  310.47,   14.00], ["M9",  310.47,   20.00], ["M9",  315.67,    8.00], ["M9",  315.67,   14.00], ["M9",  315.67,   20.00],
    ["M9",  320.87,    8.00], ["M9",  320.87,   14.00], ["M9",  320.87,   20.00], ["M9",  362.47,    8.00], ["M9",  362.47,   14.00], ["M9",  362.47,   20.00],
    ["M9",  367.67,    8.00], ["M9",  367.67,   14.00], ["M9",  367.67,   20.00], ["M9",  372.87,    8.00], ["M9",  372.87,   14.00], ["M9",  372.87,   20.00],
    ["M9",    8.87,   58.00], ["M9",    8.87,   64.00], ["M9",    8.87,   70.00], ["M9",   14.07,   58.00], ["M9",   14.07,   64.00], ["M9",   14.07,   70.00],
    ["M9",   19.27,   58.00], ["M9",   19.27,   64.00], ["M9",   19.27,   70.00], ["M9",   60.87,   58.00], ["M9",   60.87,   64.00], ["M9",   60.87,   70.00],
    ["M9",   66.07,   58.00], ["M9",   66.07,   64.00], ["M9",   66.07,   70.00], ["M9",   71.27,   58.00], ["M9",   71.27,   64.00], ["M9",   71.27,   70.00],
    ["M9",  112.87,   58.00], ["M9",  112.87,   64.00], ["M9",  112.87,   70.00], ["M9",  118.07,   58.00], ["M9",  118.07,   64.00], ["M9",  118.07,   70.00],
    ["M9",  123.27,   58.00], ["M9",  123.27,   64.00], ["M9",  123.27,   70.00], ["M9",  159.67,   58.00], ["M9",  159.67,   64.00], ["M9",  159.67,   70.00],
    ["M9",  164.87,   58.00], ["M9",  164.87,   64.00], ["M9",  164.87,   70.00], ["M9",  170.07,   58.00], ["M9",  170.07,   64.00], ["M9",  170.07,   70.00],
    ["M9",  211.67,   58.00], ["M9",  211.67,   64.00], ["M9",  211.67,   70.00], ["M9",  216.87,   58.00], ["M9",  216.87,   64.00], ["M9",  216.87,   70.00],
    ["M9",  222.07,   58.00], ["M9",  222.07,   64.00], ["M9",  222.07,   70.00], ["M9",  258.47,   58.00], ["M9",  258.47,   64.00], ["M9",  258.47,   70.00],
    ["M9",  263.67,   58.00], ["M9",  263.67,   64.00], ["M9",  263.67,   70.00], ["M9",  268.87,   58.00], ["M9",  268.87,   64.00], ["M9",  268.87,   70.00],
    ["M9",  310.47,   58.00], ["M9",  310.47,   64.00], ["M9",  310.47,   70.00], ["M9",  315.67,   58.00], ["M9",  315.67,   64.00], ["M9",  315.67,   70.00],
    ["M9",  320.87,   58.00], ["M9",  320.87,   64.00], ["M9",  320.87,   70.00], ["M9",  362.47,   58.00], ["M9",  362.47,   64.00], ["M9",  362.47,   70.00],
    ["M9",  367.67,   58.00], ["M9",  367.67,   64.00], ["M9",  367.67,   70.00], ["M9",  372.87,   58.00], ["M9",  372.87,   64.00], ["M9",  372.87,   70.00],
    ["M9",    8.87,  108.00], ["M9",    8.87,  114.00], ["M9",    8.87,  120.00], ["M9",   14.07,  108.00], ["M9",   14.07,  114.00], ["M9",   14.07,  120.00],
    ["M9",   19.27,  108.00], ["M9",   19.27,  114.00], ["M9",   19.27,  120.00], ["M9",   60.87,  108.00], ["M9",   60.87,  114.00], ["M9",   60.87,  120.00],
    ["M9",   66.07,  108.00], ["M9",   66.07,  114.00], ["M9",   66.07,  120.00], ["M9",   71.27,  108.00], ["M9",   71.27,  114.00], ["M9",   71.27,  120.00],
    ["M9",  112.87,  108.00], ["M9",  112.87,  114.00], ["M9",  112.87,  120.00], ["M9",  118.07,  108.00], ["M9",  118.07,  114.00], ["M9",  118.07,  120.00],
    ["M9",  123.27,  108.00], ["M9",  123.27,  114.00], ["M9",  123.27,  120.00], ["M9",  159.67,  108.00], ["M9",  159.67,  114.00], ["M9",  159.67,  120.00],
    ["M9",  164.87,  108.00], ["M9",  164.87,  114.00], ["M9",  164.87,  120.00], ["M9",  170.07,  108.00], ["M9",  170.07,  114.00], ["M9",  170.07,  120.00],
    ["M9",  211.67,  108.00], ["M9",  211.67,  114.00], ["M9",  211.67,  120.00], ["M9",  216.87,  108.00], ["M9",  216.87,  114.00], ["M9",  216.87,  120.00],
    ["M9",  222.07,  108.00], ["M9",  222.07,  114.00], ["M9",  222.07,  120.00], ["M9",  258.47,  108.00], ["M9",  258.47,  114.00], ["M9",  258.47,  120.00],
    ["M9",  263.67,  108.00], ["M9",  263.67,  114.00], ["M9",  263.67,  120.00], ["M9",  268.87,  108.00], ["M9",  268.87,  114.00], ["M9",  268.87,  120.00],
    ["M9",  310.47,  108.00], ["M9",  310.47,  114.00], ["M9",  310.47,  120.00], ["M9",  315.67,  108.00], ["M9",  315.67,  114.00], ["M9",  315.67,  120.00],
    ["M9",  320.87,  108.00], ["M9",  320.87,  114.00], ["M9",  320.87,  120.00], ["M9",  362.47,  108.00], ["M9",  362.47,  114.00], ["M9",  362.47,  120.00],
    ["M9",  367.67,  108.00], ["M9",  367.67,  114.00], ["M9",  367.67,  120.00], ["M9",  372.87,  108.00], ["M9",  372.87,  114.00], ["M9",  372.87,  120.00],
    ["M9",    8.87,  158.00], ["M9",    8.87,  164.00], ["M9",    8.87,  170.00], ["M9",   14.07,  158.00], ["M9",   14.07,  164.00], ["M9",   14.07,  170.00],
    ["M9",   19.27,  158.00], ["M9",   19.27,  164.00], ["M9",   19.27,  170.00], ["M9",   60.87,  158.00], ["M9",   60.87,  164.00], ["M9",   60.87,  170.00],
    ["M9",   66.07,  158.00], ["M9",   66.07,  164.00], ["M9",   66.07,  170.00], ["M9",   71.27,  158.00], ["M9",   71.27,  164.00], ["M9",   71.27,  170.00],
    ["M9",  112.87,  158.00], ["M9",  112.87,  164.00], ["M9",  112.87,  170.00], ["M9",  118.07,  158.00], ["M9",  118.07,  164.00], ["M9",  118.07,  170.00],
    ["M9",  123.27,  158.00], ["M9",  123.27,  164.00], ["M9",  123.27,  170.00], ["M9",  159.67,  158.00], ["M9",  159.67,  164.00], ["M9",  159.67,  170.00],
    ["M9",  164.87,  158.00], ["M9",  164.87,  164.00], ["M9",  164.87,  170.00], ["M9",  170.07,  158.00], ["M9",  170.07,  164.00], ["M9",  170.07,  170.00],
    ["M9",  211.67,  158.00], ["M9",  211.67,  164.00], ["M9",  211.67,  170.00], ["M9",  216.87,  158.00], ["M9",  216.87,  164.00], ["M9",  216.87,  170.00],
    ["M9",  222.07,  158.00], ["M9",  222.07,  164.00], ["M9",  222.07,  170.00], ["M9",  258.47,  158.00], ["M9",  258.47,  164.00], ["M9",  258.47,  170.00],
    ["M9",  263.67,  158.00], ["M9",  263.67,  164.00], ["M9",  263.67,  170.00], ["M9",  268.87,  158.00], ["M9",  268.87,  164.00], ["M9",  268.87,  170.00],
    ["M9",  310.47,  158.00], ["M9",  310.47,  164.00], ["M9",  310.47,  170.00], ["M9",  315.67,  158.00], ["M9",  315.67,  164.00], ["M9",  315.67,  170.00],
    ["M9",  320.87,  158.00], ["M9",  320.87,  164.00], ["M9",  320.87,  170.00], ["M9",  362.47,  158.00], ["M9",  362.47,  164.00], ["M9",  362.47,  170.00],
    ["M9",  367.67,  158.00], ["M9",  367.67,  164.00], ["M9",  367.67,  170.00], ["M9",  372.87,  158.00], ["M9",  372.87,  164.00], ["M9",  372.87,  170.00],
]
sources.VSS = [
    ["M9",   37.47,   33.00], ["M9",   37.47,   39.00], ["M9",   37.47,   45.00], ["M9",   42.67,   33.00], ["M9",   42.67,   39.00], ["M9",   42.67,   45.00],
    ["M9",   47.87,   33.00], ["M9",   47.87,   39.00], ["M9",   47.87,   45.00], ["M9",   84.27,   33.00], ["M9",   84.27,   39.00], ["M9",   84.27,   45.00],
    ["M9",   89.47,   33.00], ["M9",   89.47,   39.00], ["M9",   89.47,   45.00], ["M9",   94.67,   33.00], ["M9",   94.67,   39.00], ["M9",   94.67,   45.00],
    ["M9",  136.27,   33.00], ["M9",  136.27,   39.00], ["M9",  136.27,   45.00], ["M9",  141.47,   33.00], ["M9",  141.47,   39.00], ["M9",  141.47,   45.00],
    ["M9",  146.67,   33.00], ["M9",  146.67,   39.00], ["M9",  146.67,   45.00], ["M9",  183.07,   33.00], ["M9",  183.07,   39.00], ["M9",  183.07,   45.00],
    ["M9",  188.27,   33.00], ["M9",  188.27,   39.00], ["M9",  188.27,   45.00], ["M9",  193.47,   33.00], ["M9",  193.47,   39.00], ["M9",  193.47,   45.00],
    ["M9",  198.67,   33.00], ["M9",  198.67,   39.00], ["M9",  198.67,   45.00], ["M9",  235.07,   33.00], ["M9",  235.07,   39.00], ["M9",  235.07,   45.00],
    ["M9",  240.27,   33.00], ["M9",  240.27,   39.00], ["M9",  240.27,   45.00], ["M9",  245.47,   33.00], ["M9",  245.47,   39.00], ["M9",  245.47,   45.00],
    ["M9",  287.07,   33.00], ["M9",  287.07,   39.00], ["M9",  287.07,   45.00], ["M9",  292.27,   33.00], ["M9",  292.27,   39.00], ["M9",  292.27,   45.00],
    ["M9",  297.47,   33.00], ["M9",  297.47,   39.00], ["M9",  297.47,   45.00], ["M9",  333.87,   33.00], ["M9",  333.87,   39.00], ["M9",  333.87,   45.00],
    ["M9",  339.07,   33.00], ["M9",  339.07,   39.00], ["M9",  339.07,   45.00], ["M9",  344.27,   33.00], ["M9",  344.27,   39.00], ["M9",  344.27,   45.00],
    ["M9",   37.47,   83.00], ["M9",   37.47,   89.00], ["M9",   37.47,   95.00], ["M9",   42.67,   83.00], ["M9",   42.67,   89.00], ["M9",   42.67,   95.00],
    ["M9",   47.87,   83.00], ["M9",   47.87,   89.00], ["M9",   47.87,   95.00], ["M9",   84.27,   83.00], ["M9",   84.27,   89.00], ["M9",   84.27,   95.00],
    ["M9",   89.47,   83.00], ["M9",   89.47,   89.00], ["M9",   89.47,   95.00], ["M9",   94.67,   83.00], ["M9",   94.67,   89.00], ["M9",   94.67,   95.00],
    ["M9",  136.27,   83.00], ["M9",  136.27,   89.00], ["M9",  136.27,   95.00], ["M9",  141.47,   83.00], ["M9",  141.47,   89.00], ["M9",  141.47,   95.00],
    ["M9",  146.67,   83.00], ["M9",  146.67,   89.00], ["M9",  146.67,   95.00], ["M9",  183.07,   83.00], ["M9",  183.07,   89.00], ["M9",  183.07,   95.00],
    ["M9",  188.27,   83.00], ["M9",  188.27,   89.00], ["M9",  188.27,   95.00], ["M9",  193.47,   83.00], ["M9",  193.47,   89.00], ["M9",  193.47,   95.00],
    ["M9",  198.67,   83.00], ["M9",  198.67,   89.00], ["M9",  198.67,   95.00], ["M9",  235.07,   83.00], ["M9",  235.07,   89.00], ["M9",  235.07,   95.00],
    ["M9",  240.27,   83.00], ["M9",  240.27,   89.00], ["M9",  240.27,   95.00], ["M9",  245.47,   83.00], ["M9",  245.47,   89.00], ["M9",  245.47,   95.00],
    ["M9",  287.07,   83.00], ["M9",  287.07,   89.00], ["M9",  287.07,   95.00], ["M9",  292.27,   83.00], ["M9",  292.27,   89.00], ["M9",  292.27,   95.00],
    ["M9",  297.47,   83.00], ["M9",  297.47,   89.00], ["M9",  297.47,   95.00], ["M9",  333.87,   83.00], ["M9",  333.87,   89.00], ["M9",  333.87,   95.00],
    ["M9",  339.07,   83.00], ["M9",  339.07,   89.00], ["M9",  339.07,   95.00], ["M9",  344.27,   83.00], ["M9",  344.27,   89.00], ["M9",  344.27,   95.00],
    ["M9",   37.47,  133.00], ["M9",   37.47,  139.00], ["M9",   37.47,  145.00], ["M9",   42.67,  133.00], ["M9",   42.67,  139.00], ["M9",   42.67,  145.00],
    ["M9",   47.87,  133.00], ["M9",   47.87,  139.00], ["M9",   47.87,  145.00], ["M9",   84.27,  133.00], ["M9",   84.27,  139.00], ["M9",   84.27,  145.00],
    ["M9",   89.47,  133.00], ["M9",   89.47,  139.00], ["M9",   89.47,  145.00], ["M9",   94.67,  133.00], ["M9",   94.67,  139.00], ["M9",   94.67,  145.00],
    ["M9",  136.27,  133.00], ["M9",  136.27,  139.00], ["M9",  136.27,  145.00], ["M9",  141.47,  133.00], ["M9",  141.47,  139.00], ["M9",  141.47,  145.00],
    ["M9",  146.67,  133.00], ["M9",  146.67,  139.00], ["M9",  146.67,  145.00], ["M9",  183.07,  133.00], ["M9",  183.07,  139.00], ["M9",  183.07,  145.00],
    ["M9",  188.27,  133.00], ["M9",  188.27,  139.00], ["M9",  188.27,  145.00], ["M9",  193.47,  133.00], ["M9",  193.47,  139.00], ["M9",  193.47,  145.00],
    ["M9",  198.67,  133.00], ["M9",  198.67,  139.00], ["M9",  198.67,  145.00], ["M9",  235.07,  133.00], ["M9",  235.07,  139.00], ["M9",  235.07,  145.00],
    ["M9",  240.27,  133.00], ["M9",  240.27,  139.00], ["M9",  240.27,  145.00], ["M9",  245.47,  133.00], ["M9",  245.47,  139.00], ["M9",  245.47,  145.00],
    ["M9",  287.07,  133.00], ["M9",  287.07,  139.00], ["M9",  287.07,  145.00], ["M9",  292.27,  133.00], ["M9",  292.27,  139.00], ["M9",  292.27,  145.00],
    ["M9",  297.47,  133.00], ["M9",  297.47,  139.00], ["M9",  297.47,  145.00], ["M9",  333.87,  133.00], ["M9",  333.87,  139.00], ["M9",  333.87,  145.00],
    ["M9",  339.07,  133.00], ["M9",  339.07,  139.00], ["M9",  339.07,  145.00], ["M9",  344.27,  133.00], ["M9",  344.27,  139.00], ["M9",  344.27,  145.00],
    ["M9",   37.47,  183.00], ["M9",   37.47,  189.00], ["M9",   37.47,  195.00], ["M9",   42.67,  183.00], ["M9",   42.67,  189.00], ["M9",   42.67,  195.00],
    ["M9",   47.87,  183.00], ["M9",   47.87,  189.00], ["M9",   47.87,  195.00], ["M9",   84.27,  183.00], ["M9",   84.27,  189.00], ["M9",   84.27,  195.00],
    ["M9",   89.47,  183.00], ["M9",   89.47,  189.00], ["M9",   89.47,  195.00], ["M9",   94.67,  183.00], ["M9",   94.67,  189.00], ["M9",   94.67,  195.00],
    ["M9",  136.27,  183.00], ["M9",  136.27,  189.00], ["M9",  136.27,  195.00], ["M9",  141.47,  183.00], ["M9",  141.47,  189.00], ["M9",  141.47,  195.00],
    ["M9",  146.67,  183.00], ["M9",  146.67,  189.00], ["M9",  146.67,  195.00], ["M9",  183.07,  183.00], ["M9",  183.07,  189.00], ["M9",  183.07,  195.00],
    ["M9",  188.27,  183.00], ["M9",  188.27,  189.00], ["M9",  188.27,  195.00], ["M9",  193.47,  183.00], ["M9",  193.47,  189.00], ["M9",  193.47,  195.00],
    ["M9",  198.67,  183.00], ["M9",  198.67,  189.00], ["M9",  198.67,  195.00], ["M9",  235.07,  183.00], ["M9",  235.07,  189.00], ["M9",  235.07,  195.00],
    ["M9",  240.27,  183.00], ["M9",  240.27,  189.00], ["M9",  240.27,  195.00], ["M9",  245.47,  183.00], ["M9",  245.47,  189.00], ["M9",  245.47,  195.00],
    ["M9",  287.07,  183.00], ["M9",  287.07,  189.00], ["M9",  287.07,  195.00], ["M9",  292.27,  183.00], ["M9",  292.27,  189.00], ["M9",  292.27,  195.00],
    ["M9",  297.47,  183.00], ["M9",  297.47,  189.00], ["M9",  297.47,  195.00], ["M9",  333.87,  183.00], ["M9",  333.87,  189.00], ["M9",  333.87,  195.00],
    ["M9",  339.07,  183.00], ["M9",  339.07,  189.00], ["M9",  339.07,  195.00], ["M9",  344.27,  183.00], ["M9",  344.27,  189.00], ["M9",  344.27,  195.00],
]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "gen_pair*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow, which also moves the lanes' scan inputs from their tie cells onto the chains; the lane's own equivalence check proves it equal, with scan_en at 0, to its RTL, which leaves scan_in unread, so they are held at the RTL's 0"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge", "u_apb.core_ready", "u_apb.request"]
reason = "handshake request and acknowledge, and the core domain's ready level, each into a 2-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset.stage"]
reason = "APB reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]"]
reason = "the synchronized core reset, seen in the APB domain through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset.stage[1]"]
reason = "the synchronized APB reset, seen in the core domain through the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.mode_payload", "u_apb.mode_usable", "u_apb.merged"]
reason = "held with the request, taken in the core domain only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response"]
reason = "held with the acknowledge, merged in the APB domain only once the synchronized acknowledge is seen"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
          "iss_instr[20]", "iss_instr[21]", "iss_instr[22]"]
reason = "the registers hold five bits at most, and bits 22 to 20 of a multiply-add are free in the encoding"
