// a close token is always an active one, from search_issue stage 3 to best_two
module checks (
  input enable,
  input u_core__u_datapath__u_search_issue__stage3_active,
  input u_core__u_datapath__u_search_issue__stage3_close,
  input u_core__u_datapath__u_search_issue__stage4_active,
  input u_core__u_datapath__u_search_issue__stage4_close,
  input u_core__u_datapath__u_search_issue__stage5_active,
  input u_core__u_datapath__u_search_issue__stage5_close,
  input u_core__u_datapath__u_search_issue__token_active,
  input u_core__u_datapath__u_search_issue__token_close,
  input u_core__u_datapath__u_best_two__reduced_active,
  input u_core__u_datapath__u_best_two__reduced_close
);

  always @* begin
    if (enable) begin
      assert (!u_core__u_datapath__u_search_issue__stage3_close | u_core__u_datapath__u_search_issue__stage3_active);
      assert (!u_core__u_datapath__u_search_issue__stage4_close | u_core__u_datapath__u_search_issue__stage4_active);
      assert (!u_core__u_datapath__u_search_issue__stage5_close | u_core__u_datapath__u_search_issue__stage5_active);
      assert (!u_core__u_datapath__u_search_issue__token_close | u_core__u_datapath__u_search_issue__token_active);
      assert (!u_core__u_datapath__u_best_two__reduced_close | u_core__u_datapath__u_best_two__reduced_active);
    end
  end

endmodule
