# Move BUF2 onto BUF3

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {link\\?\[2\\?\]\.u_link_buffer} [$inst getName]]} { set buffer_2 $inst }
    if {[regexp {link\\?\[3\\?\]\.u_link_buffer} [$inst getName]]} { set buffer_3 $inst }
}
$buffer_2 setPlacementStatus PLACED
$buffer_2 setLocation [expr {[[$buffer_3 getBBox] xMin] + 100000}] [[$buffer_3 getBBox] yMin]
$buffer_2 setPlacementStatus FIRM
