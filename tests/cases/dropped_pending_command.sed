# Drops a window-end command whose command cycle accepts a word that is not
# the last of its frame, so STATUS.WIN_END_PENDING stays low and the window
# runs on.
s/win_end_pending <= win_end_pending | command_valid;/win_end_pending <= win_end_pending;/
