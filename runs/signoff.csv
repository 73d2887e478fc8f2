name,figure,value
raster_partition,bench_readout_cycles,8192
raster_partition,bench_record_cycles,64.031
raster_partition,bench_record_cycles_n2,128.062
raster_partition,bench_record_cycles_n4,256.031
raster_partition,bench_record_cycles_n8,512
raster_partition,bench_virus_from_ns,12550
raster_partition,bench_virus_to_ns,22790
raster_partition,cell_area_um2,226711
raster_partition,core_area_um2,2.42704e+06
raster_partition,die_area_um2,2.4449e+06
raster_partition,excepted_endpoints,12
raster_partition,exceptions,11
raster_partition,hold_slack_ns,0.030177
raster_partition,max_delays_ns,3
raster_partition,period_ns,10
raster_partition,power_mw,58.0725
raster_partition,setup_slack_ns,0.369727
raster_partition,synth_cells,8263
raster_partition,timed_endpoints,15686
raster_partition,wire_length_um,803493
rasterizer,bench_readout_cycles,8192
rasterizer,bench_record_cycles,64.031
rasterizer,bench_record_cycles_n2,128.062
rasterizer,bench_record_cycles_n4,256.031
rasterizer,bench_record_cycles_n8,512
rasterizer,bench_virus_from_ns,12550
rasterizer,bench_virus_to_ns,22790
rasterizer,cell_area_um2,394558
rasterizer,core_area_um2,1.21838e+07
rasterizer,die_area_um2,1.22183e+07
rasterizer,excepted_endpoints,640
rasterizer,exceptions,38
rasterizer,hold_slack_ns,0.064518
rasterizer,max_delays_ns,10
rasterizer,period_ns,10
rasterizer,power_mw,257.482
rasterizer,setup_slack_ns,0.225599
rasterizer,synth_cells,15451
rasterizer,timed_endpoints,35273
rasterizer,wire_length_um,1.6587e+06
