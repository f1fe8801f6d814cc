# Drop the typical corner's hold line at the high end of the window
/^output_window: typ high hold /d
