point,kind,unit,side,queue,entry,field,value_written,final_cell,d_source,d_source_cell
push_queue_a[3],registers,ingress,a,,,queue number bit 3,0,sdfxtp_1,_02675_,nor2_1
push_queue_b[3],registers,ingress,b,,,queue number bit 3,0,sdfxtp_1,_02658_,nor2_1
u_queue_a.g_queue[0].entry[119],registers,queue manager,a,0,1,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[0].entry[120],registers,queue manager,a,0,1,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[0].entry[121],registers,queue manager,a,0,1,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[0].entry[180],registers,queue manager,a,0,2,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[0].entry[181],registers,queue manager,a,0,2,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[0].entry[182],registers,queue manager,a,0,2,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[0].entry[241],registers,queue manager,a,0,3,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[0].entry[242],registers,queue manager,a,0,3,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[0].entry[243],registers,queue manager,a,0,3,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[0].entry[58],registers,queue manager,a,0,0,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[0].entry[59],registers,queue manager,a,0,0,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[0].entry[60],registers,queue manager,a,0,0,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[1].entry[120],registers,queue manager,a,1,1,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[1].entry[121],registers,queue manager,a,1,1,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[1].entry[181],registers,queue manager,a,1,2,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[1].entry[182],registers,queue manager,a,1,2,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[1].entry[242],registers,queue manager,a,1,3,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[1].entry[243],registers,queue manager,a,1,3,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[1].entry[59],registers,queue manager,a,1,0,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[1].entry[60],registers,queue manager,a,1,0,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[2].entry[119],registers,queue manager,a,2,1,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[2].entry[121],registers,queue manager,a,2,1,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[2].entry[180],registers,queue manager,a,2,2,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[2].entry[182],registers,queue manager,a,2,2,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[2].entry[241],registers,queue manager,a,2,3,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[2].entry[243],registers,queue manager,a,2,3,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[2].entry[58],registers,queue manager,a,2,0,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[2].entry[60],registers,queue manager,a,2,0,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[3].entry[121],registers,queue manager,a,3,1,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[3].entry[182],registers,queue manager,a,3,2,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[3].entry[243],registers,queue manager,a,3,3,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[3].entry[60],registers,queue manager,a,3,0,start slot bit 8,0,sdfxtp_1,push_start_a[8],sdfxtp_4
u_queue_a.g_queue[4].entry[119],registers,queue manager,a,4,1,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[4].entry[120],registers,queue manager,a,4,1,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[4].entry[180],registers,queue manager,a,4,2,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[4].entry[181],registers,queue manager,a,4,2,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[4].entry[241],registers,queue manager,a,4,3,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[4].entry[242],registers,queue manager,a,4,3,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[4].entry[58],registers,queue manager,a,4,0,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[4].entry[59],registers,queue manager,a,4,0,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[5].entry[120],registers,queue manager,a,5,1,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[5].entry[181],registers,queue manager,a,5,2,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[5].entry[242],registers,queue manager,a,5,3,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[5].entry[59],registers,queue manager,a,5,0,start slot bit 7,0,sdfxtp_1,push_start_a[7],sdfxtp_4
u_queue_a.g_queue[6].entry[119],registers,queue manager,a,6,1,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[6].entry[180],registers,queue manager,a,6,2,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[6].entry[241],registers,queue manager,a,6,3,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_a.g_queue[6].entry[58],registers,queue manager,a,6,0,start slot bit 6,0,sdfxtp_1,push_start_a[6],sdfxtp_4
u_queue_b.g_queue[0].entry[119],registers,queue manager,b,0,1,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[0].entry[120],registers,queue manager,b,0,1,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[0].entry[121],registers,queue manager,b,0,1,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[0].entry[180],registers,queue manager,b,0,2,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[0].entry[181],registers,queue manager,b,0,2,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[0].entry[182],registers,queue manager,b,0,2,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[0].entry[241],registers,queue manager,b,0,3,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[0].entry[242],registers,queue manager,b,0,3,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[0].entry[243],registers,queue manager,b,0,3,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[0].entry[58],registers,queue manager,b,0,0,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[0].entry[59],registers,queue manager,b,0,0,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[0].entry[60],registers,queue manager,b,0,0,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[1].entry[120],registers,queue manager,b,1,1,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[1].entry[121],registers,queue manager,b,1,1,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[1].entry[181],registers,queue manager,b,1,2,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[1].entry[182],registers,queue manager,b,1,2,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[1].entry[242],registers,queue manager,b,1,3,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[1].entry[243],registers,queue manager,b,1,3,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[1].entry[59],registers,queue manager,b,1,0,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[1].entry[60],registers,queue manager,b,1,0,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[2].entry[119],registers,queue manager,b,2,1,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[2].entry[121],registers,queue manager,b,2,1,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[2].entry[180],registers,queue manager,b,2,2,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[2].entry[182],registers,queue manager,b,2,2,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[2].entry[241],registers,queue manager,b,2,3,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[2].entry[243],registers,queue manager,b,2,3,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[2].entry[58],registers,queue manager,b,2,0,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[2].entry[60],registers,queue manager,b,2,0,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[3].entry[121],registers,queue manager,b,3,1,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[3].entry[182],registers,queue manager,b,3,2,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[3].entry[243],registers,queue manager,b,3,3,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[3].entry[60],registers,queue manager,b,3,0,start slot bit 8,0,sdfxtp_1,push_start_b[8],sdfxtp_4
u_queue_b.g_queue[4].entry[119],registers,queue manager,b,4,1,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[4].entry[120],registers,queue manager,b,4,1,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[4].entry[180],registers,queue manager,b,4,2,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[4].entry[181],registers,queue manager,b,4,2,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[4].entry[241],registers,queue manager,b,4,3,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[4].entry[242],registers,queue manager,b,4,3,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[4].entry[58],registers,queue manager,b,4,0,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[4].entry[59],registers,queue manager,b,4,0,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[5].entry[120],registers,queue manager,b,5,1,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[5].entry[181],registers,queue manager,b,5,2,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[5].entry[242],registers,queue manager,b,5,3,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[5].entry[59],registers,queue manager,b,5,0,start slot bit 7,0,sdfxtp_1,push_start_b[7],sdfxtp_4
u_queue_b.g_queue[6].entry[119],registers,queue manager,b,6,1,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[6].entry[180],registers,queue manager,b,6,2,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[6].entry[241],registers,queue manager,b,6,3,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
u_queue_b.g_queue[6].entry[58],registers,queue manager,b,6,0,start slot bit 6,0,sdfxtp_1,push_start_b[6],sdfxtp_4
