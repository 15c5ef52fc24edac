# Libraries of one corner

# Read the LVT and SLVT cells of a corner (slow or fast) and the staging macro's view, for a session that times
# that corner alone.
proc read_corner_libraries {platform corner} {
    define_corners $corner
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}
