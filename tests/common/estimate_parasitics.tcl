foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(DATABASE)
source $::env(RC_SCRIPT)
estimate_parasitics -placement -spef_file $::env(SPEF)
