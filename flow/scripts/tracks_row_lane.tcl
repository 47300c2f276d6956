source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M5 TRACKS
# The vertical M5 tracks are made again at twice the platform pitch. M5 carries about 5% of
# the lane's routing, and on the platform grid detailed route runs its long nets on adjacent
# tracks, where each neighbour adds about 0.07 fF/um that the global-route estimate cannot
# see. At 0.096 um a neighbour adds about 0.02 fF/um.
set m5 [[ord::get_db_tech] findLayer M5]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m5]
make_tracks M5 -x_offset 0.012 -x_pitch 0.096 -y_offset 0.012 -y_pitch 0.048
