read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
