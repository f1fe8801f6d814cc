# Swap the pad cells of link0_data[0] and link0_data[1] in a copy of the routed DEF
/^ *- g_link_pad\\\[0\\\]\.g_lane\\\[[01]\\\]\.u_pad sg13g2_IOPad/{
s/g_lane\\\[0\\\]/g_lane\\[swap\\]/
s/g_lane\\\[1\\\]/g_lane\\[0\\]/
s/g_lane\\\[swap\\\]/g_lane\\[1\\]/
}
